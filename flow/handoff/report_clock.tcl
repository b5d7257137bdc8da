# clock arrival at the registers of each port group, at every slice's clock pin and at all of
# the top's own registers, from the clock ports with an ideal edge at this session's corner

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc arrival_line {name pins} {
  set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin}]]
  if {[llength $arrivals] == 0} {
    error "clock report: no registers for $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  format "%-18s registers %6d  arrival mean %6.1f  min %6.1f  max %6.1f" $name [llength $arrivals] \
    $mean [lindex $arrivals 0] [lindex $arrivals end]
}

# registers that take an input port group or drive an output port group
proc port_registers {inputs outputs} {
  set clock_pins [dict create]
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  dict values $clock_pins
}

set lines {}
foreach {name inputs outputs} {
  ladder {lad_valid lad_data[*]} {lad_ready}
  fill {fil_valid fil_data[*]} {fil_ready}
  book0 {bk0_ready} {bk0_valid bk0_data[*]}
  book1 {bk1_ready} {bk1_valid bk1_data[*]}
  ahb {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready} {hreadyout hresp hrdata[*]}
} {
  lappend lines [arrival_line "port $name" [port_registers $inputs $outputs]]
}
foreach index {0 1 2 3 4 5 6 7} {
  lappend lines [format "%-18s arrival %6.1f" "slice u_slice$index" [clock_arrival [get_pins u_slice$index/clk]]]
}
set own {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend own $pin
  }
}
lappend lines [arrival_line "top registers clk" $own]

set report [open $::env(HANDOFF_CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join [lmap line $lines {string cat "clock report: " $line}] \n]
