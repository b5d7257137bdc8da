# rows and the sites that taps and other placed cells take
proc build_site_map {block} {
  set ::dbu [$block getDbUnitsPerMicron]
  set ::rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [expr {[$box yMin] / double($::dbu)}] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMin]]
  }
  set ::rows [lsort -real -index 0 $::rows]
  set ::row_height [expr {([lindex $::rows 1 0] - [lindex $::rows 0 0])}]
  set ::taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the free x nearest to x on one row, on the row's sites, or nothing
proc nearest_free {row_dbu row_x0 row_x1 site width x} {
  set spans {}
  if {[dict exists $::taken $row_dbu]} {
    set spans [lsort -integer -index 0 [dict get $::taken $row_dbu]]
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

# Sets a register on the free site nearest a point and holds it there. The site after it stays
# free as well, so that legalization finds room for the inverters and buffers beside it.
proc hold_near {inst target_x target_y {property fxagg_boundary}} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e9
  set by_distance [lsort -real -index 0 [lmap row $::rows {
    list [expr {abs([lindex $row 0] + $::row_height / 2.0 - $target_y)}] {*}[lrange $row 1 end]
  }]]
  foreach row $by_distance {
    lassign $row dy row_x0 row_x1 site orient row_dbu
    if {$dy >= $best_cost} {
      break
    }
    set x [nearest_free $row_dbu $row_x0 $row_x1 $site [expr {2 * $width}] [expr {$target_x * $::dbu}]]
    if {$x eq {}} {
      continue
    }
    set cost [expr {$dy + abs($x / double($::dbu) - $target_x)}]
    if {$cost < $best_cost} {
      set best [list $x $row_dbu $orient]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "boundary: no free site for [$inst getName] near $target_x $target_y"
  }
  lassign $best x y orient
  if {[$inst isFixed]} {
    $inst setPlacementStatus PLACED
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst $property 1
  dict lappend ::taken $y [list $x [expr {$x + 2 * $width}]]
  return $best_cost
}

