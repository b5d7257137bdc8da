set out $::env(CONGESTION_OUT)
file mkdir $out
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Global route as the flow will run it, with the platform's 25% reserve on every layer. The
# clock is left out: it is one unbuffered net until the tree is built. No track is added
# where the die runs short, so overflow shows as overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -keep_to_tracks -critical_nets_percentage 0 \
  -skip_large_fanout_nets 1000 -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide

# the middle channel lies between the two slice rows and between the outer columns
set south_row_top 0
set north_row_bottom [[$block getDieArea] yMax]
set west_end [[$block getDieArea] xMax]
set east_end 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fxagg_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
    set south_row_top [expr {max($south_row_top, [$box yMax])}]
  } else {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
  }
  set west_end [expr {min($west_end, [$box xMin])}]
  set east_end [expr {max($east_end, [$box xMax])}]
}
puts [format "channel: y %.3f to %.3f, x %.3f to %.3f" [expr {$south_row_top / double($dbu)}] \
  [expr {$north_row_bottom / double($dbu)}] [expr {$west_end / double($dbu)}] [expr {$east_end / double($dbu)}]]

# cuts across the channel every 2 um
set step [expr {2 * $dbu}]
set cuts {}
for {set x [expr {$west_end + $step / 2}]} {$x < $east_end} {incr x $step} {
  lappend cuts $x
}

# Tracks free at each cut: a track is lost where a supply shape of the layer, its via pads
# included, lies within a wire width and a spacing of it.
set layers {M2 M4 M6}
set free [dict create]
foreach name $layers {
  set layer [$tech findLayer $name]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set tracks {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y > $south_row_top && $y < $north_row_bottom} {
      lappend tracks $y
    }
  }
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach part $parts {
          if {[$part getTechLayer] ne $layer} {
            continue
          }
          if {[$part yMax] + $reach < $south_row_top || [$part yMin] - $reach > $north_row_bottom} {
            continue
          }
          lappend shapes [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        }
      }
    }
  }
  foreach x $cuts {
    set blocked [dict create]
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$x < $x0 - $reach || $x > $x1 + $reach} {
        continue
      }
      foreach y $tracks {
        if {$y > $y0 - $reach && $y < $y1 + $reach} {
          dict set blocked $y 1
        }
      }
    }
    dict set free $name $x [expr {[llength $tracks] - [dict size $blocked]}]
  }
  puts "channel: $name has [llength $tracks] tracks across the channel"
}

# Nets that cross each cut on each layer, from the guides. A net crosses where its guides on
# the layer cover a gcell on either side of the cut; a via alone, in the gcell of the cut,
# does not count.
set margin [expr {round(0.6 * $dbu)}]
set spans [dict create]
set stream [open $out/route.guide]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 name
  if {$name ni $layers || ($y0 + $y1) / 2 < $south_row_top || ($y0 + $y1) / 2 > $north_row_bottom} {
    continue
  }
  dict lappend spans [list $name $net] [list $x0 $x1]
}
close $stream
set first [lindex $cuts 0]
set crossing [dict create]
dict for {key boxes} $spans {
  set name [lindex $key 0]
  set covered {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 x1
    if {[llength $covered] > 0 && $x0 <= [lindex $covered end 1]} {
      lset covered end 1 [expr {max([lindex $covered end 1], $x1)}]
    } else {
      lappend covered [list $x0 $x1]
    }
  }
  foreach span $covered {
    lassign $span x0 x1
    set low [expr {max(0, int(ceil(double($x0 + $margin - $first) / $step)))}]
    set high [expr {min([llength $cuts] - 1, int(floor(double($x1 - $margin - $first) / $step)))}]
    for {set k $low} {$k <= $high} {incr k} {
      dict incr crossing $name,[lindex $cuts $k]
    }
  }
}

# the busiest cut, per layer and together
set report [open $out/channel.csv w]
puts $report "x_um,[join [lmap name $layers {format %s_nets,%s_free $name $name}] ,],nets,free"
set worst_share 0
foreach x $cuts {
  set row [format %.1f [expr {$x / double($dbu)}]]
  set nets 0
  set tracks 0
  foreach name $layers {
    set count 0
    if {[dict exists $crossing $name,$x]} {
      set count [dict get $crossing $name,$x]
    }
    append row ",$count,[dict get $free $name $x]"
    incr nets $count
    incr tracks [dict get $free $name $x]
  }
  puts $report "$row,$nets,$tracks"
  set share [expr {double($nets) / $tracks}]
  if {$share > $worst_share} {
    set worst_share $share
    set worst_row $row
    set worst [list $x $nets $tracks]
  }
}
close $report
lassign $worst x nets tracks
puts [format "channel: busiest cut at x %.1f um: %d nets on %d free tracks of M2, M4 and M6 (%.0f%%, %.0f%% of the 75%% that routing may fill)" \
  [expr {$x / double($dbu)}] $nets $tracks [expr {100.0 * $nets / $tracks}] [expr {100.0 * $nets / (0.75 * $tracks)}]]
puts "channel: x_um,[join [lmap name $layers {format %s_nets,%s_free $name $name}] ,] = $worst_row"
