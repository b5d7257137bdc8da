# Top clock tree, built before the tree builder runs (DR9). The clock pin at the northwest corner
# feeds a trunk of LVT buffers down the west column and along the middle channel to an H, whose
# four ends drive the clock pins of the two slices of each column. The region taps for the top's
# own registers hang from the trunk's end, but for the west column's, which have a feeder from
# the root. The tree builder then builds a tree below each region tap only, and
# clock_balance.tcl delays each tap until its registers are clocked as late as the registers
# inside the slices.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# sinks of the port net: slice clock pins and the top's registers and clock gates
set slice_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "fxagg_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $slice_pins] != 8} {
  error "clock tree: [llength $slice_pins] slice clock pins on clk, expected 8"
}
foreach iterm [concat $slice_pins $register_pins] {
  $iterm disconnect
}

# Each buffer's output net takes the buffer's name with _out, since a netlist may not give a
# net and an instance one name.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "clock tree: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# the columns' clock pins, from the slices
set columns {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  lappend columns [expr {$x / double($dbu)}]
}
set columns [lsort -unique -real [lmap x $columns {format %.3f $x}]]
if {[llength $columns] != 4} {
  error "clock tree: slice clock pins in [llength $columns] columns, expected 4"
}

# rows of the margins and the channel, from the slices' outlines
set die [$block getDieArea]
set south_top 0
set south_bottom [$die yMax]
set north_bottom [$die yMax]
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fxagg_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  }
}
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set north_y [expr {($north_top + [$die yMax]) / 2.0 / $dbu}]
set south_y [expr {$south_bottom / 2.0 / $dbu}]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set west_x 5.0
set east_x [expr {$die_width - 12.0}]
set middle_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set west_h [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_h [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# A line of buffers along waypoints, one at least every clock_step um. Returns the last buffer's
# net.
proc clock_line {name input_net points {master BUFx16f_ASAP7_75t_L}} {
  upvar 1 line_nets line_nets
  set net $input_net
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $::clock_step)))}]
    if {[string match INV* $master] && $steps % 2} {
      incr steps
    }
    for {set step 1} {$step <= $steps} {incr step} {
      set buffer_x [expr {$x + ($next_x - $x) * $step / double($steps)}]
      set buffer_y [expr {$y + ($next_y - $y) * $step / double($steps)}]
      set net [clock_buffer ${name}_[incr index] $master $buffer_x $buffer_y $net]
      lappend line_nets $net
    }
    set x $next_x
    set y $next_y
  }
  return $net
}

# BUFx16f at SS drives 0.345 kohm with 28 to 35 ps of intrinsic delay and 2.26 fF at its input;
# the routed trunk extracts at about 15 ohm and 0.14 fF a micron, vias included. The least delay
# per micron, sqrt(2 (d0 + R C_in) / (r c)), falls at 164 to 182 um.
if {![info exists ::clock_step]} {
  set ::clock_step 170.0
}
set line_nets {}
set root [clock_buffer clk_root BUFx24_ASAP7_75t_L 4.0 [expr {$die_height - 8.0}] $clock_net]
lappend line_nets $root

# slice trunk: down the west column, east along the channel to the middle, and an H in the
# channel whose ends drive the two slices of each column
set trunk [clock_line clk_trunk $root [list [list 4.0 [expr {$die_height - 8.0}]] \
  [list $west_x $channel_y] [list $middle_x $channel_y]]]
set column_nets {}
foreach side {west east} h [list $west_h $east_h] pair {{0 1} {2 3}} {
  set half [clock_line clk_trunk_$side $trunk [list [list $middle_x $channel_y] [list $h $channel_y]]]
  foreach index $pair {
    set x [lindex $columns $index]
    lappend column_nets [clock_line clk_column_$index $half [list [list $h $channel_y] [list $x $channel_y]] \
      BUFx12f_ASAP7_75t_L]
  }
}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  set index [lsearch -real $columns [format %.3f [expr {$x / double($dbu)}]]]
  $iterm connect [lindex $column_nets $index]
}

# Register distribution from the slice trunk's end in the middle of the channel, west and east
# along the channel to each column and on to the east column, with a tap for each region. The
# north and south margins' taps hang from the channel's, over the slices on M7, since no row
# lies between. Fed from the root, a north and a south tap parted at the clock pin, and the 5%
# derates on both whole branches cost a configuration write across the die about 85 ps of
# setup; from the trunk's end they share the trunk.
# Each region has two taps, one for its clock gates and one for its ungated registers, since
# the tree builder balances neither against the other and a gate's tree is the deeper.
set taps {}
proc clock_tap {name x y feeder} {
  upvar 1 taps taps
  set gates [clock_buffer clk_tap_$name BUFx12f_ASAP7_75t_L $x $y $feeder]
  set registers [clock_buffer clk_tap_${name}_registers BUFx12f_ASAP7_75t_L [expr {$x + 2.0}] $y $feeder]
  lappend taps [list $gates $x $y $registers]
}

# the channel's taps and, hung from them, the margins' taps of each column
proc column_taps {index x feed} {
  upvar 1 taps taps line_nets line_nets
  set channel_y $::clock_channel_y
  clock_tap channel_$index $x $channel_y $feed
  foreach side {north south} offset {-3.0 3.0} {
    set drop [clock_buffer clk_feed_${side}_$index BUFx16f_ASAP7_75t_L [expr {$x + $offset}] $channel_y $feed]
    lappend line_nets $drop
    clock_tap ${side}_$index $x [set ::clock_${side}_y] $drop
  }
}
set ::clock_channel_y $channel_y
set ::clock_north_y $north_y
set ::clock_south_y $south_y

# The west column's taps stay on their own feeder from the root, down the column: from the
# trunk's end their gates' registers came out 140 ps after the slices' registers.
set x 8.0
set y [expr {$die_height - 12.0}]
set feed $root
foreach index {0 1 2} fraction {0.65 0.42 0.2} {
  set next_y [expr {$die_height * $fraction}]
  set feed [clock_line clk_feed_west_$index $feed [list [list $x $y] [list $west_x $next_y]]]
  clock_tap west_$index $west_x $next_y $feed
  set x $west_x
  set y $next_y
}

foreach order {{1 0} {2 3}} {
  set feed $trunk
  set x $middle_x
  foreach index $order {
    set next_x [lindex $columns $index]
    set feed [clock_line clk_feed_channel_$index $feed [list [list $x $channel_y] [list $next_x $channel_y]]]
    column_taps $index $next_x $feed
    set x $next_x
  }
}

set feed [clock_line clk_feed_east $feed [list [list $x $channel_y] [list $east_x $channel_y]]]
foreach index {0 1} fraction {0.72 0.25} {
  set next_y [expr {$die_height * $fraction}]
  set tap_feed [clock_line clk_feed_east_$index $feed [list [list $east_x $channel_y] [list $east_x $next_y]]]
  clock_tap east_$index $east_x $next_y $tap_feed
}

proc nearest_tap {x y {kind gates}} {
  upvar 1 taps taps
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap gates tap_x tap_y registers
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best [set $kind]
      set best_distance $distance
    }
  }
  return $best
}

proc iterm_position {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_position $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A clock gate stands at the centre of its registers, on the tap nearest to it. Gates cloned
# into each region of their registers gave as even a tree, but their enables then crossed the
# die (setup 17 ps worse after the tree's repair).
foreach iterm $register_pins {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [nearest_tap {*}[iterm_position $iterm] registers]
    continue
  }
  set sinks {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] > 0} {
    lassign [centroid $sinks] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  } else {
    lassign [iterm_position $iterm] x y
  }
  $iterm connect [nearest_tap $x $y]
}

# Trunk and feeders at double spacing and the minimum width. The extraction rules hold one
# resistance for each layer whatever the width (12.5 ohm/um on M7), so a wider trunk is drawn
# but not timed any faster, in the flow or in sign-off.
create_ndr -name clock_trunk -spacing {M4:M5 0.048 M6:M7 0.064} -width {M4:M5 0.024 M6:M7 0.032}
foreach net $line_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::clock_trunk_nets [lmap net $line_nets {$net getName}]
# taps left without a register are taken out
set loaded {}
foreach tap $taps {
  foreach net [list [lindex $tap 0] [lindex $tap 3]] {
    if {[llength [$net getITerms]] > 1} {
      lappend loaded $net
    } else {
      set driver [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      odb::dbInst_destroy $driver
    }
  }
}
set ::clock_tap_nets [lmap net $loaded {$net getName}]

# the tree builder serves the taps, the nets behind their clock gates and hclk, and leaves the
# trunk and feeders as they are
set queue $loaded
lappend queue [[$block findBTerm hclk] getNet]
set ::clock_cts_nets {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  lappend ::clock_cts_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
global_connect
puts [format "clock tree: %d slice pins on 4 column nets, %d registers on %d taps, %d trunk and feeder nets" \
  [llength $slice_pins] [llength $register_pins] [llength $taps] [llength $::clock_trunk_nets]]
