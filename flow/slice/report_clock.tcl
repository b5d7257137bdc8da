# insertion, spread and register clock pin slew of the slice tree; pin arrivals and slews are
# the worst over the corners loaded, so a session with one corner gives that corner's

set arrivals {}
set worst_slew 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match */CLK [get_full_name $pin]]} {
    continue
  }
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set line [format "registers %d  insertion mean %.1f  min %.1f  max %.1f  spread %.1f  clock pin slew max %.1f" \
  [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $worst_slew]
set report [open $::env(SLICE_CLOCK_REPORT) w]
puts $report $line
close $report
puts "clock tree: $line"
report_clock_latency -digits 1
report_clock_skew -digits 1
