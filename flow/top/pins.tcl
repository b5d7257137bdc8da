set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# the middle channel lies between the two slice rows, which are placed first
set south_row_top 0
set north_row_bottom $die_height
set west_column $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fxagg_slice"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "pins: place the slices before the pins"
  }
  set box [$inst getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$center < $die_height / 2.0} {
    set south_row_top [expr {max($south_row_top, [$box yMax] / double($dbu))}]
  } else {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin] / double($dbu))}]
  }
  set west_column [expr {min($west_column, [$box xMin] / double($dbu))}]
}
if {$south_row_top == 0 || $north_row_bottom == $die_height} {
  error "pins: found no slices in two rows"
}
set channel_center [expr {($south_row_top + $north_row_bottom) / 2.0}]

# ports by group
set groups [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  switch -regexp -- $name {
    {^clk$} { dict lappend groups clock $name }
    {^rst_n$} { dict lappend groups reset $name }
    {^lad_} { dict lappend groups ladder $name }
    {^fil_} { dict lappend groups fill $name }
    {^bk0_} { dict lappend groups book0 $name }
    {^bk1_} { dict lappend groups book1 $name }
    {^h} { dict lappend groups ahb $name }
    {^(test_mode|scan_)} { dict lappend groups test $name }
    default { error "pins: no edge planned for port $name" }
  }
}

# Places a group evenly along an edge, from one point to another. The pins of a bus keep
# the order of their bits.
proc place_group {names layer start end} {
  set names [lsort -dictionary $names]
  set steps [expr {max([llength $names] - 1, 1)}]
  lassign $start x0 y0
  lassign $end x1 y1
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($steps)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# west edge: ladders on the middle channel, fills above them, the clock at the northwest corner
set ladder_span [expr {0.48 * ([llength [dict get $groups ladder]] - 1)}]
set ladder_low [expr {$channel_center - $ladder_span / 2.0}]
set ladder_high [expr {$channel_center + $ladder_span / 2.0}]
place_group [dict get $groups ladder] M4 [list 0 $ladder_low] [list 0 $ladder_high]
set reset_y [expr {$ladder_high + 2.0}]
place_group [dict get $groups reset] M4 [list 0 $reset_y] [list 0 $reset_y]
set fill_low [expr {$ladder_high + 4.0}]
set fill_high [expr {$fill_low + 0.48 * ([llength [dict get $groups fill]] - 1)}]
place_group [dict get $groups fill] M4 [list 0 $fill_low] [list 0 $fill_high]
set clock_y [expr {$die_height - 3.0}]
place_group [dict get $groups clock] M4 [list 0 $clock_y] [list 0 $clock_y]

# east edge: the north row's books on the north half, the south row's on the south half
set half [expr {$die_height / 2.0}]
place_group [dict get $groups book0] M4 [list $die_width [expr {$half + 12.0}]] [list $die_width [expr {$die_height - 12.0}]]
place_group [dict get $groups book1] M4 [list $die_width 12.0] [list $die_width [expr {$half - 12.0}]]

# south edge: AHB under the west column, test pins east of it
place_group [dict get $groups ahb] M5 {2.0 0} [list [expr {$west_column - 2.0}] 0]
place_group [dict get $groups test] M5 [list [expr {$west_column + 2.0}] 0] [list [expr {$west_column + 44.0}] 0]
