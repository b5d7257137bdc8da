# Repair reaches for SLVT cells, and with the M6 pins at 5.4 um the routed slice came to
# 26.7% of its cells in SLVT, over the 25% allowed. SLVT cells whose paths all keep room go
# back to their LVT twins, which have the same footprint and pins, so no wire moves. The
# roomiest go first, until the share reaches the aim.
set slvt_aim 0.24
set slvt_room 60

set logic 0
set slvt 0
set candidates {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref] || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $ref -> base vt]} {
    continue
  }
  incr logic
  if {$vt ne "SL"} {
    continue
  }
  incr slvt
  set room 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set room [expr {min($room, $slack)}]
    }
  }
  if {$room > $slvt_room && $room < 1e9} {
    lappend candidates [list $room $cell ${base}_ASAP7_75t_L]
  }
}

# Swaps go in batches, and a batch that takes setup under the floor is taken back and ends
# the recovery, since cells swapped together can share a path.
set excess [expr {$slvt - int($slvt_aim * $logic)}]
set floor [expr {min(5.0, [worst_slack -max])}]
set swapped 0
set queue [lsort -real -decreasing -index 0 $candidates]
while {$swapped < $excess && [llength $queue]} {
  set count [expr {min(250, $excess - $swapped)}]
  set batch [lrange $queue 0 [expr {$count - 1}]]
  set queue [lrange $queue $count end]
  foreach candidate $batch {
    lassign $candidate room cell lvt
    replace_cell $cell $lvt
  }
  if {[worst_slack -max] < $floor} {
    foreach candidate $batch {
      lassign $candidate room cell lvt
      replace_cell $cell [regsub {_ASAP7_75t_L$} $lvt _ASAP7_75t_SL]
    }
    break
  }
  incr swapped [llength $batch]
}
puts [format "slvt: %d of %d cells, %d with %d ps of room, %d swapped to LVT, share %.1f%%" \
  $slvt $logic [llength $candidates] $slvt_room $swapped [expr {100.0 * ($slvt - $swapped) / $logic}]]
