# Clock procedures shared by the tree's balance (clock_balance.tcl) and the routed one
# (clock_rebalance.tcl).

# the slice's mean register insertion at the slow corner, from its views
proc slice_clock_insertion {} {
  set report [open $::env(TOP_SLICE_CLOCK_REPORT)]
  set text [read $report]
  close $report
  if {![regexp {insertion mean ([0-9.]+)} $text -> insertion]} {
    error "clock balance: no insertion in $::env(TOP_SLICE_CLOCK_REPORT)"
  }
  return $insertion
}

# registers and clock gates behind a net, through the tree's buffers, and through the clock
# gates too unless through_gates is 0
proc clock_fanout {net {through_gates 1}} {
  set sinks {}
  set gates {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend gates [$inst getName]
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$inst getName]/CLK
      }
    }
  }
  return [dict create sinks $sinks gates $gates]
}

proc clock_sinks {net} {
  return [dict get [clock_fanout $net] sinks]
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock balance: no clock arrival at $pin"
  }
  return $value
}

proc mean_arrival {pins} {
  if {[llength $pins] == 0} {
    error "clock balance: no registers"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the clock gates that a tap drives through the tree's buffers
proc tap_gates {tap} {
  set net [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]
  return [dict get [clock_fanout $net 0] gates]
}

# each clock gate of a tap with the mean arrival at its registers, for the gates that have some
proc tap_gate_means {tap} {
  set block [ord::get_db_block]
  set means [dict create]
  foreach gate [tap_gates $tap] {
    set sinks [clock_sinks [[[$block findInst $gate] findITerm GCLK] getNet]]
    if {[llength $sinks] > 0} {
      dict set means $gate [mean_arrival $sinks]
    }
  }
  return $means
}
