set out $::env(GRID_OUT)
file mkdir $out

foreach lib $::env(GRID_LIBS) {
  read_liberty $lib
}
# the layout as a database, or as its DEF with the LEFs (for a solver that can't read the
# database that the router wrote)
if {[info exists ::env(GRID_DEF)] && $::env(GRID_DEF) ne ""} {
  foreach lef $::env(GRID_LEFS) {
    read_lef $lef
  }
  read_def $::env(GRID_DEF)
} else {
  read_db $::env(GRID_DB)
}
read_sdc $::env(GRID_SDC)
set block [ord::get_db_block]

# Every layer and cut takes the kit's resistance from the platform's RC settings, so that a
# layout read from DEF is priced as the routed database is. ASAP7 gives M8 and M9 none. They
# take M7's sheet resistance (0.4 ohm a square), which is what the sign-off drop check assumes
# for them.
source $::env(GRID_RC)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach layer [[ord::get_db_tech] getLayers] {
  if {[regexp {^[MV][1-9]$} [$layer getName]]} {
    puts [format "grid: %s %.3f ohm" [$layer getName] [$layer getResistance]]
  }
}

# Loads, by default estimates. The top's cells draw what the timer gives at the typical corner
# with its default activity. Each slice draws its macros at the planned figures and its logic at
# what the timer gives for the placed slice in the same way: 124.7 mW for its 90,045 cells,
# before its clock tree. GRID_SLICE_MW replaces a slice's load with a measured one,
# GRID_TOP_POWER gives the top's cells from a sign-off power table, and GRID_SCALE multiplies
# every load.
set supply 0.7
set ladder_macro_mw 3.0
set credit_macro_mw 1.2
set slice_logic_mw 124.7
set slice_macro_mw [expr {8 * $ladder_macro_mw + 4 * $credit_macro_mw}]
set slice_mw [expr {$slice_macro_mw + $slice_logic_mw}]
set scale 1.0
if {[info exists ::env(GRID_SCALE)]} {
  set scale $::env(GRID_SCALE)
}
if {[info exists ::env(GRID_SLICE_MW)]} {
  set slice_mw $::env(GRID_SLICE_MW)
}

# A sign-off table names each instance without escapes, as the netlist prints it.
set table_watts [dict create]
if {[info exists ::env(GRID_TOP_POWER)]} {
  set stream [open $::env(GRID_TOP_POWER)]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set table_watts [lindex $fields 0] [lindex $fields end]
  }
  close $stream
}

set corner [sta::cmd_scene]
set top_mw 0.0
set top_cells 0
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fxagg_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $slice_mw / 1e3}]
    incr slices
  } elseif {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set plain [string map {\\ {}} [$inst getName]]
    if {[info exists ::env(GRID_TOP_POWER)]} {
      if {![dict exists $table_watts $plain]} {
        error "grid: $plain is not in $::env(GRID_TOP_POWER)"
      }
      set watts [dict get $table_watts $plain]
    } else {
      set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $watts}]
    set top_mw [expr {$top_mw + 1e3 * $watts}]
    incr top_cells
  }
}
set total_mw [expr {$top_mw + $slices * $slice_mw}]
if {[info exists ::env(GRID_SLICE_MW)] || [info exists ::env(GRID_TOP_POWER)]} {
  puts [format "grid: loads times %.3f of %d slices of %.3f mW, top %d cells %.3f mW, total %.3f mW" \
    $scale $slices $slice_mw $top_cells $top_mw $total_mw]
} else {
  puts [format "grid: %d slices of %.1f mW (macros %.1f, logic %.1f), top %d cells %.1f mW, total %.1f mW" \
    $slices $slice_mw $slice_macro_mw $slice_logic_mw $top_cells $top_mw $total_mw]
}

# bumps from the grid script's source list, each a square of strap width on M9
set stream [open $::env(GRID_BUMPS)]
set points [dict create VDD {} VSS {}]
while {[gets $stream line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    continue
  }
  if {[regexp {\["M9", ([-\d.]+), ([-\d.]+)\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $stream
foreach net {VDD VSS} {
  if {[llength [dict get $points $net]] == 0} {
    error "grid: no sources for $net in $::env(GRID_BUMPS)"
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set stream [open $out/$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $stream "[lindex $point 0], [lindex $point 1], 1.6, $volts"
  }
  close $stream
}

# static drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv
}

# worst drop per rail, at the slices' supply pins and at the top's own cells
foreach net {VDD VSS} {
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst [dict create slice {0 -} top {0 -}]
  set stream [open $out/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set inst [string trim [lindex $fields 0]]
    set drop [expr {abs([lindex $fields end] - $nominal)}]
    set kind [expr {[string match u_slice* $inst] ? "slice" : "top"}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $inst [lindex $fields end-2] [lindex $fields end-1]]
    }
  }
  close $stream
  foreach kind {slice top} {
    lassign [dict get $worst $kind] drop inst x y
    puts [format "grid: %s worst at %s cells %.2f mV = %.3f%% of %.2f V, at %s (%s, %s)" \
      $net $kind [expr {1e3 * $drop}] [expr {100 * $drop / $supply}] $supply $inst $x $y]
  }
}
