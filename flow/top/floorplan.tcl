set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# plan of the die
set west_column 60.0
set column_channel 8.0
set row_channel 12.0
set south_margin 24.0

# slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fxagg_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "floorplan: found [llength $slices] instances of fxagg_slice, expected 8"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set east_column [expr {$die_width - $west_column - 4 * $slice_width - 3 * $column_channel}]
set north_margin [expr {$die_height - $south_margin - 2 * $slice_height - $row_channel}]
puts [format "floorplan: slice %.3f x %.3f, east column %.3f, north margin %.3f" \
  $slice_width $slice_height $east_column $north_margin]
if {$east_column < 25.999 || $north_margin < 17.999} {
  error "floorplan: the die is too small for the slices"
}

# two rows of four; the south row is mirrored so that both inner edges face the middle channel
set north_row_y [expr {$south_margin + $slice_height + $row_channel}]
foreach inst $slices {
  if {![regexp {u_slice([0-7])$} [$inst getName] -> index]} {
    error "floorplan: unexpected slice instance [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$west_column + $column * ($slice_width + $column_channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Every slice on the manufacturing grid, and its origin on the pitch of the M5 tracks, so that
# its edge pins, which lie on its own M5 tracks, lie on the top's.
set grid [[ord::get_db_tech] getManufacturingGrid]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || [$box xMin] % $m5_pitch != 0} {
    error "floorplan: [$inst getName] is off the manufacturing grid or the M5 tracks"
  }
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# column channels, between neighbouring slices of a row
set channels {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  set boxes {}
  foreach inst $slices {
    regexp {u_slice([0-7])$} [$inst getName] -> index
    if {$index in $row} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
}

# no cells in the column channels, which carry no top logic
foreach channel $channels {
  create_blockage -region $channel
}
