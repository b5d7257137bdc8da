set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps alternate VDD and VSS in a checkerboard, centred on the die. Bump (i, j) is VDD
# when i + j is even. Each bump column has one M9 strap per rail beside its centre line,
# VDD on the low side and VSS on the high side, so every pad lands on its own rail.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# M8 and M9 carry power only, as straps of the widest size the deck allows (2 um) at its
# least spacing between long edges (1 um). Eight M9 pairs fill each bump pitch.
set strap_width 2.0
set strap_spacing 1.0
set strap_offset [expr {($strap_width + $strap_spacing) / 2.0}]
set strap_pitch [expr {$bump_pitch / 8}]
set plane_pitch [expr {2 * ($strap_width + $strap_spacing)}]

# The drop solver feeds each slice through one node in the middle of every M6 supply pin,
# so an M7 pair straddles the middle of each slice. The pair pitch is a fortieth of the
# slice column pitch, and stays within 20 nm of the 5.4 um it replaces. A second pair, VSS
# to the west and VDD to the east, flanks the middle pair two tracks clear of it, so that
# each rail reaches the middle from both sides. The pair's straps stand 0.2 um apart: at the
# least spacing (0.072 um) the two rails' via stacks onto the followpins sat side by side, and
# the detailed route left 65 violations among the dense registers of the north margin.
set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fxagg_slice"} {
    set box [$inst getBBox]
    lappend slice_x [$box xMin]
    set slice_width [$box getDX]
  }
}
set slice_x [lsort -integer -unique $slice_x]
set slice_middle [expr {([lindex $slice_x 0] + $slice_width / 2.0) / $dbu}]
set column_pitch [expr {([lindex $slice_x 1] - [lindex $slice_x 0]) / double($dbu)}]
set m7_pitch [expr {round($column_pitch * $dbu / 40.0) / double($dbu)}]
set m7_width 0.544
set m7_spacing 0.2
set m7_offset [expr {$slice_middle - ($m7_width + $m7_spacing) / 2.0 - $core_x}]
set m7_offset [expr {$m7_offset - floor($m7_offset / $m7_pitch) * $m7_pitch}]
set side_gap [expr {$m7_spacing + 0.128}]
set side_offset [expr {$slice_middle - ($m7_width + $m7_spacing) / 2.0 - $m7_width - $side_gap - $core_x}]
set side_offset [expr {$side_offset - floor($side_offset / $column_pitch) * $column_pitch}]

# top grid over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {2 * $m7_width + $m7_spacing + 2 * $side_gap}] \
  -pitch $column_pitch -offset $side_offset -starts_with GROUND -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch $plane_pitch -offset $strap_width -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {fmod($bump_x0 - $strap_offset - $core_x, $strap_pitch)}] -extend_to_boundary

# The cuts of V6 and V8 are spread wider than the grid builder's own arrays, whose spacing
# the design rules of those via layers reject.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps cross each slice and land on its M6 supply pins
define_pdn_grid -name slices -macro -cells {fxagg_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Source points for the drop analysis: one on each 1.6 um along every strap of the pad's
# own rail that lies under the pad, so that the pad feeds those straps over its length.
set sources [dict create VDD {} VSS {}]
set point_step 1.6
set points [expr {int($bump_pad / $point_step)}]
for {set i 0} {$i < $bump_columns} {incr i} {
  for {set j 0} {$j < $bump_rows} {incr j} {
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    if {($i + $j) % 2 == 0} {
      set net VDD
      set strap_x [expr {$x - $strap_offset}]
    } else {
      set net VSS
      set strap_x [expr {$x + $strap_offset}]
    }
    for {set lane -2} {$lane <= 2} {incr lane} {
      set lane_x [expr {$strap_x + $lane * $strap_pitch}]
      if {abs($lane_x - $x) > ($bump_pad - $strap_width) / 2.0} {
        continue
      }
      for {set k 0} {$k < $points} {incr k} {
        set point_y [expr {$y + ($k - ($points - 1) / 2.0) * $point_step}]
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $lane_x $point_y]
      }
    }
  }
}
set bump_file fxagg_bumps.toml
if {[info exists ::env(RESULTS_DIR)]} {
  set bump_file [file join $::env(RESULTS_DIR) fxagg_bumps.toml]
}
set stream [open $bump_file w]
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $stream
puts [format "pdn: %d x %d bumps from (%.3f, %.3f), sources in %s" $bump_columns $bump_rows $bump_x0 $bump_y0 $bump_file]
