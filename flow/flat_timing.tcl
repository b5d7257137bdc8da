# Flat timing of the whole design in one mode at one corner: the top's netlist with each slice
# copy's own netlist and parasitics, and the clock's insertion at every register and the spread
# of each slice's mean insertion (DR9). One corner is loaded per session, as sign-off does.
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fxagg

# parasitics: the top's own where it has them, and the slice's for each of its eight copies
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
set slices [lsort [lmap inst [get_cells -filter "ref_name == fxagg_slice"] {get_full_name $inst}]]
if {[llength $slices] != 8} {
  error "flat timing: found [llength $slices] slice copies, expected 8"
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

set sdc_file $::env(FLAT_SDC)
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# worst slack of each check
set report [open $out/slack.txt w]
foreach {name delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  puts $report [format "%s %s %s %.1f" $::env(FLAT_MODE) $corner $name $worst]
  puts [format "flat timing %s %s: %s %.1f ps" $::env(FLAT_MODE) $corner $name $worst]
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $out/hold.rpt

# clock insertion at every register clock pin on clk, by slice copy and for the top's own
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDFH|DFFH)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set owner top
  foreach slice $slices {
    if {[string first "$slice/" $name] == 0} {
      set owner $slice
      break
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  dict lappend arrivals $owner $arrival
}
if {[dict size $arrivals] < 9} {
  error "flat timing: clock arrivals found for only [dict size $arrivals] of the 9 owners"
}
set clock [open $out/clock.txt w]
set means {}
set insertion 0.0
dict for {owner values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set high [tcl::mathfunc::max {*}$values]
  set insertion [expr {max($insertion, $high)}]
  if {$owner ne "top"} {
    lappend means $mean
  }
  puts $clock [format "%-10s registers %6d  insertion mean %7.1f  min %7.1f  max %7.1f" $owner \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] $high]
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts $clock [format "insertion %.1f ps (limit 650), skew across slices %.1f ps (limit 120)" $insertion $spread]
close $clock
puts [format "flat clock %s: insertion %.1f ps, skew across slices %.1f ps" $corner $insertion $spread]
