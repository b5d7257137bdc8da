set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] boundary_registers.tcl]

# Each register that faces a slice pin is set on the free row site nearest the pins it faces and
# held there through global placement. The slice's port budgets leave the top 300 ps on each side
# of the boundary, which a register placed by wire length alone across the die does not meet.
set points [boundary_registers $block]

# rows and the sites that taps and other placed cells take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMin]]
}
set rows [lsort -real -index 0 $rows]
set row_height [expr {([lindex $rows 1 0] - [lindex $rows 0 0])}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the free x nearest to x on one row, on the row's sites, or nothing
proc nearest_free {taken row_dbu row_x0 row_x1 site width x} {
  set spans {}
  if {[dict exists $taken $row_dbu]} {
    set spans [lsort -integer -index 0 [dict get $taken $row_dbu]]
  }
  set best {}
  set gap_start $row_x0
  foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
    lassign $span span_start span_end
    set low [expr {$row_x0 + (($gap_start - $row_x0 + $site - 1) / $site) * $site}]
    set high [expr {min($span_start, $row_x1) - $width}]
    if {$high >= $low} {
      set snapped [expr {$row_x0 + int(round(($x - $row_x0) / double($site))) * $site}]
      set candidate [expr {min(max($snapped, $low), $low + (($high - $low) / $site) * $site)}]
      if {$best eq {} || abs($candidate - $x) < abs($best - $x)} {
        set best $candidate
      }
    }
    set gap_start [expr {max($gap_start, $span_end)}]
  }
  return $best
}

set placed 0
set moves {}
set names [lsort [dict keys $points]]
foreach name $names {
  set inst [$block findInst $name]
  set pins [dict get $points $name]
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 0}]] / [llength $pins]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 1}]] / [llength $pins]}]
  set width [[$inst getMaster] getWidth]

  set best {}
  set best_cost 1e9
  set by_distance [lsort -real -index 0 [lmap row $rows {
    list [expr {abs([lindex $row 0] + $row_height / 2.0 - $target_y)}] {*}[lrange $row 1 end]
  }]]
  foreach row $by_distance {
    lassign $row dy row_x0 row_x1 site orient row_dbu
    if {$dy >= $best_cost} {
      break
    }
    set x [nearest_free $taken $row_dbu $row_x0 $row_x1 $site $width [expr {$target_x * $dbu}]]
    if {$x eq {}} {
      continue
    }
    set cost [expr {$dy + abs($x / double($dbu) - $target_x)}]
    if {$cost < $best_cost} {
      set best [list $x $row_dbu $orient]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "boundary: no free site for $name near $target_x $target_y"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst fxagg_boundary 1
  dict lappend taken $y [list $x [expr {$x + $width}]]
  lappend moves $best_cost
  incr placed
}
puts [format "boundary: %d registers held beside the slice pins, farthest %.1f um from its pins" \
  $placed [tcl::mathfunc::max 0 {*}$moves]]
