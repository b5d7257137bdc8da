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
# when i + j is even. Each bump column and row has one strap per rail beside its centre
# line, VDD on the low side and VSS on the high side, so every pad lands on its own rail.
# Five more pairs run between neighbouring bump lines: M8 and M9 carry nothing else, and
# with the bump pairs alone the drop along these thin straps was several times the top's
# share. A pair takes 8 um, so six pairs fill the 50 um pitch as densely as the straps allow.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set strap_width 1.6
set strap_offset 2.0
set strap_pitch [expr {$bump_pitch / 6}]

# top grid over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
  -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $strap_width \
  -spacing [expr {2 * $strap_offset - $strap_width}] -pitch $strap_pitch \
  -offset [expr {fmod($bump_y0 - $strap_offset - $core_y, $strap_pitch)}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width \
  -spacing [expr {2 * $strap_offset - $strap_width}] -pitch $strap_pitch \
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

# Source points for the drop analysis: one on each strap width along the rail's own strap
# under every pad, so that the pad feeds the strap over its whole length.
set sources [dict create VDD {} VSS {}]
set points [expr {int($bump_pad / $strap_width)}]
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
    for {set k 0} {$k < $points} {incr k} {
      set point_y [expr {$y + ($k - ($points - 1) / 2.0) * $strap_width}]
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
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
