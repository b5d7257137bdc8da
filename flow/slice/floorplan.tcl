set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macro origins sit on the 48 nm grid of the M4 and M5 tracks, so every macro pin is on a track
proc on_track {value direction} {
  set pitch 0.048
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}

# ladder macros by bank and level pair, credit macros by bank
array set ladder {}
array set credit {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {g_bank\\?\[(\d)\\?\].*g_macro\\?\[(\d)\\?\]} $name -> bank half]} {
      error "ladder macro $name names no bank and level pair"
    }
    set ladder($bank,$half) $inst
  } elseif {$master eq "fakeram7_128x64"} {
    if {![regexp {u_credit\..*bank(?:\\?\[)?(\d)} $name -> bank]} {
      error "credit macro $name names no bank"
    }
    set credit($bank) $inst
  }
}
if {[array size ladder] != 8 || [array size credit] != 4} {
  error "expected 8 ladder and 4 credit macros, found [array size ladder] and [array size credit]"
}

set ladder_master [$ladder(0,0) getMaster]
set ladder_width [expr {[$ladder_master getWidth] / double($dbu)}]
set ladder_height [expr {[$ladder_master getHeight] / double($dbu)}]
set credit_master [$credit(0) getMaster]
set credit_width [expr {[$credit_master getWidth] / double($dbu)}]
set credit_height [expr {[$credit_master getHeight] / double($dbu)}]

# The macro LEFs block M4 up to their outlines, and their pins lie on M4 at the outline, so
# macros that abut break the M4 spacing to each other and leave the router no legal way to
# the pins beside the seam. The two middle columns, and the two macros of each column, stand
# 0.48 um (ten M4 tracks) apart.
set macro_gap 0.48

# four columns, two spines of equal width between columns 0 and 1 and between 2 and 3
set column_x(0) [on_track $core_left up]
set column_x(3) [on_track [expr {$core_right - $ladder_width}] down]
set spine_width [expr {($column_x(3) - $column_x(0) - 3 * $ladder_width - $macro_gap) / 2}]
set column_x(1) [on_track [expr {$column_x(0) + $ladder_width + $spine_width}] up]
set column_x(2) [on_track [expr {$column_x(1) + $ladder_width + $macro_gap}] up]

# the columns stand in the middle of the core height, leaving equal strips of rows at the
# inner and outer edges for the registers behind the pins
set column_height [expr {2 * $ladder_height + $macro_gap}]
set column_bottom [on_track [expr {($core_bottom + $core_top - $column_height) / 2}] down]
puts "floorplan: spines [format %.2f $spine_width] um wide, columns from y $column_bottom"

# macro pins are on the west edge at R0: columns 0 and 2 are mirrored to face east,
# so that every column faces a spine
foreach bank {0 1 2 3} {
  set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  foreach half {0 1} {
    set y [expr {$column_bottom + $half * ($ladder_height + $macro_gap)}]
    place_macro -macro_name [$ladder($bank,$half) getName] -location [list $column_x($bank) $y] \
      -orientation $orient -exact
  }
}

# credit macros at the outer end of each spine, pins facing each other across the credit buffer
# and a pin channel left beside the ladder column they stand next to
set pin_channel 4.0
set credit_bottom [on_track [expr {$column_bottom + $column_height - $credit_height}] down]
foreach spine {0 1} {
  set west [expr {2 * $spine}]
  set east [expr {2 * $spine + 1}]
  set west_x [on_track [expr {$column_x($west) + $ladder_width + $pin_channel}] up]
  set east_x [on_track [expr {$column_x($east) - $pin_channel - $credit_width}] down]
  place_macro -macro_name [$credit($west) getName] -location [list $west_x $credit_bottom] \
    -orientation MY -exact
  place_macro -macro_name [$credit($east) getName] -location [list $east_x $credit_bottom] \
    -orientation R0 -exact

  # the channel between the two credit macros is kept for their pin wires; the blockage is
  # soft because the taps and end caps of its short rows stand in it
  create_blockage -soft -region [list [expr {$west_x + $credit_width}] $credit_bottom \
    $east_x [expr {$credit_bottom + $credit_height}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
