set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [lrange $found 1 2]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# net that feeds a clock net through buffers and inverters, with the inverter count
proc clock_origin {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
    } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
      incr inversions
    } else {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      break
    }
    set net $input
  }
  list [$net getName] $inversions
}

# register clock pins on the built tree, with their leaf nets and places
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDFH|DFFH)} [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    lappend sinks [list $net {*}[pin_center $pin]]
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the
# leaf buffer of the nearest register that the same clock reaches without inversion. The
# SRAM is then clocked about as late as that register. A leaf net itself would carry the
# SRAM's 25 fF pin and the wire to it, which slowed one leaf to a slew of 190 ps.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry pin origin
  lassign [pin_center $pin] x y
  set best ""
  set best_distance 1e30
  foreach sink $sinks {
    lassign $sink net sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      lassign [clock_origin $net] root inversions
      if {$root eq $origin && $inversions % 2 == 0} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of $origin near [[$pin getInst] getName]"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    error "leaf net [$best getName] is not driven by a tree buffer"
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  set macro [$pin getInst]
  set box [$macro getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x + $side * 3 * $dbu)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s clk from %s through %s, beside the leaf of a register %.1f um away" \
    [$macro getName] [$feed getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
source $::env(SLICE_PORT_BUFFERS_TCL)
global_connect
detailed_placement

# The constraints hold scan_en by case analysis, so repair passes its buffer tree by, but
# sign-off holds its slews to the limits all the same (0.42 ns at the SE pins against 0.32
# at SS). The tree is repaired with the case analysis lifted, keeping a third of the slew
# limit and a fifth of the capacitance limit for the routes to come. With a fifth of the slew
# limit, the placement of the credit memories' new vias routed the tree to 349 ps at an SE
# pin. The SDC read below sets the case analysis again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 35 -cap_margin 20
detailed_placement

# With no timing on it, later repairs sized that tree down for area until its routed slews
# missed again (0.34 ns at SS), so it is kept as repaired.
source $::env(SLICE_SCAN_ENABLE_TREE_TCL)
set_dont_touch $tree
puts "scan enable tree: [llength $tree] cells kept"

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(SLICE_FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(SLICE_CLOCK_REPORT_TCL)

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
