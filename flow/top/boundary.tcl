set block [ord::get_db_block]
source [file join [file dirname [info script]] boundary_registers.tcl]
source [file join [file dirname [info script]] site_map.tcl]

# Each register that faces a slice pin is set on the free row site nearest the pins it faces and
# held there for good. The slice's port budgets leave the top 300 ps on each side
# of the boundary, which a register placed by wire length alone across the die does not meet.
set points [boundary_registers $block]

build_site_map $block

set moves {}
foreach name [lsort [dict keys $points]] {
  set pins [dict get $points $name]
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 0}]] / [llength $pins]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 1}]] / [llength $pins]}]
  lappend moves [hold_near [$block findInst $name] $target_x $target_y]
}
puts [format "boundary: %d registers held beside the slice and port pins, farthest %.1f um from its pins" \
  [llength $moves] [tcl::mathfunc::max 0 {*}$moves]]

# The gates and repeaters between those registers and their pins are held beside the pins as
# well. Global placement counts the slices' area in the density of the middle channel and
# pushed such an inverter into the north margin, 200 um from both its ends.
set gates 0
foreach name [lsort [dict keys $::gate_points]] {
  set pins [dict get $::gate_points $name]
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 0}]] / [llength $pins]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 1}]] / [llength $pins]}]
  hold_near [$block findInst $name] $target_x $target_y
  incr gates
}
puts "boundary: $gates gates and repeaters held beside the same pins"

# A register that feeds held registers far apart, such as a bus stage between the top's units
# and a row of slices, is held at their centre, where the placer's wire length alone would leave
# it anywhere between its source and its loads.
set waypoints 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $points [$inst getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach register [output_registers [$output getNet] 4] {
    if {[dict exists $points [$register getName]]} {
      lappend loads $register
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {expr {[[$load getBBox] xMin] / double($::dbu)}}]
  set ys [lmap load $loads {expr {[[$load getBBox] yMin] / double($::dbu)}}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < 100.0} {
    continue
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  hold_near $inst $target_x $target_y fxagg_waypoint
  foreach load [net_loads [$output getNet]] {
    if {[is_repeater [$load getInst]] && ![[$load getInst] isFixed]} {
      hold_near [$load getInst] $target_x $target_y fxagg_waypoint
    }
  }
  incr waypoints
}
puts "boundary: $waypoints registers held between the units and the slices they feed"
