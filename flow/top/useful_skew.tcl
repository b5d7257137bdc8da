# Useful skew on the routed top, before its last setup repair. The ends that the repair cannot
# reach by sizing are clock-gate enables, whose check is at the gate's clock input, up to 150 ps
# ahead of the registers that the gate clocks, and registers at the end of long wires. Each such
# end gets buffers at the clock input of its register or clock gate, one at a time, while its
# setup slack at the slow corner is under the margin and
#  - the paths that leave the delayed registers (the gate's registers, for a clock gate) keep the
#    margin at the slow corner,
#  - hold at every data input of the delayed registers and at the gate's enable keeps the hold
#    margin at the fast corner,
#  - a register on a port path stays within TOP_SKEW_PORT_WINDOW of the mean register arrival,
#  - no register is clocked later than the latest register before any buffer went in, so that
#    the clock's insertion does not grow,
#  - and no end takes more than TOP_SKEW_MAX_PADS buffers.
# A buffer that breaks a bound is taken out again. The scan inputs' hold is timed only in the
# shift mode, which this session does not load (scan_en is held low by case analysis), so it is
# not bounded here: the shift mode's hold is judged on the result, by the sign-off.

source $::env(TOP_CLOCK_PROCS_TCL)

namespace eval useful_skew {
  variable block [ord::get_db_block]
  variable count 0
}

proc useful_skew::pin_slack {pin side} {
  set value [get_property [get_pins $pin] slack_$side]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return 1e30
  }
  return $value
}

# the register clock pins that a clock input feeds: the register itself, or a gate's registers
proc useful_skew::delayed_sinks {inst} {
  variable block
  set cell [$block findInst $inst]
  if {[string match ICG* [[$cell getMaster] getName]]} {
    set net [[$cell findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    return [clock_sinks $net]
  }
  return [list $inst/CLK]
}

# worst setup slack of the paths leaving registers, and worst hold slack at their data inputs
proc useful_skew::bounds {inst sinks} {
  variable block
  set out 1e30
  set hold 1e30
  foreach sink $sinks {
    set reg [$block findInst [string range $sink 0 end-4]]
    if {$reg eq "NULL"} {
      error "useful skew: no instance [string range $sink 0 end-4]"
    }
    foreach iterm [$reg getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set name [$reg getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set out [expr {min($out, [pin_slack $name max])}]
      } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
        set hold [expr {min($hold, [pin_slack $name min])}]
      }
    }
  }
  set cell [$block findInst $inst]
  if {[string match ICG* [[$cell getMaster] getName]]} {
    set hold [expr {min($hold, [pin_slack $inst/ENA min])}]
  }
  return [list $out $hold]
}

# registers on port paths, whose clock arrival the sign-off holds near the mean
proc useful_skew::port_registers {} {
  set regs [dict create]
  # the clock ports lead to every register through the tree, so they are left out
  set clocks [get_ports {clk hclk}]
  set inputs [lmap port [all_inputs] {
    if {[lsearch -exact $clocks $port] >= 0} continue
    set port
  }]
  foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] {
    dict set regs [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    dict set regs [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $regs
}

proc useful_skew::pad {inst} {
  variable block
  variable count
  lassign [[$block findInst $inst] getLocation] x y
  set units [$block getDefUnits]
  insert_buffer -buffer_cell $::env(TOP_SKEW_CELL) -load_pins [get_pins $inst/CLK] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clk_skew_[incr count] -net_name clk_skew_net_$count
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $inst/CLK]] -filter "direction == output"]
  set pad [get_full_name [get_cells -of_objects $driver]]
  if {![string match *clk_skew_* $pad]} {
    error "useful skew: $inst/CLK is driven by $pad after its buffer went in"
  }
  return $pad
}

# takes the last pad of a clock input out again
proc useful_skew::unpad {inst pad} {
  if {$pad eq ""} {
    error "useful skew: no buffer to take out at $inst"
  }
  remove_buffers [get_cells $pad]
}

proc useful_skew::run {} {
  set margin $::env(TOP_SKEW_SETUP_MARGIN)
  set hold_margin $::env(TOP_SKEW_HOLD_MARGIN)
  set most $::env(TOP_SKEW_MAX_PADS)
  set window $::env(TOP_SKEW_PORT_WINDOW)
  set ports [port_registers]
  puts "useful skew: [dict size $ports] registers on port paths"
  set registers {}
  foreach cell [$useful_skew::block getInsts] {
    if {[regexp {^(SDFH|DFFH)} [[$cell getMaster] getName]]} {
      lappend registers [$cell getName]/CLK
    }
  }
  set mean [mean_arrival $registers]
  # the latest register, less those behind buffers of an earlier round
  set padded_sinks [dict create]
  foreach cell [$useful_skew::block getInsts] {
    if {[string match *clk_skew_* [$cell getName]]} {
      foreach sink [clock_sinks [[$cell findITerm Y] getNet]] {
        dict set padded_sinks $sink 1
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $registers {
    if {[dict exists $padded_sinks $pin]} continue
    arrival $pin
  }]]
  puts [format "useful skew: no register later than %.1f ps (%d behind earlier buffers)" $latest [dict size $padded_sinks]]

  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $ends $inst] < 0} {
      lappend ends $inst
    }
  }

  set padded 0
  set summary {}
  foreach inst $ends {
    set cell [$useful_skew::block findInst $inst]
    if {$cell eq "NULL"} {
      error "useful skew: no instance $inst"
    }
    if {[$cell findITerm CLK] eq "NULL" || [[$cell findITerm CLK] getNet] eq "NULL"} continue
    set sinks [delayed_sinks $inst]
    set on_port 0
    foreach sink $sinks {
      if {[dict exists $ports [string range $sink 0 end-4]]} {
        set on_port 1
      }
    }
    set before [worst_end_slack $inst]
    set pads 0
    set stop ""
    while {$pads < $most} {
      set slack [worst_end_slack $inst]
      if {$slack >= $margin} {
        set stop met
        break
      }
      set pad [pad $inst]
      lassign [bounds $inst $sinks] out hold
      set port_ok 1
      foreach sink $sinks {
        set late [arrival $sink]
        if {$late > $latest || ($on_port && abs($late - $mean) > $window)} {
          set port_ok 0
        }
      }
      set after [worst_end_slack $inst]
      if {$out < $margin || $hold < $hold_margin || !$port_ok || $after <= $slack} {
        unpad $inst $pad
        set stop [format "bound (leaving %.1f, hold %.1f, clock %d)" $out $hold $port_ok]
        break
      }
      incr pads
    }
    incr padded $pads
    lappend summary [format "useful skew: %s %.1f to %.1f ps with %d buffers%s" $inst $before \
      [worst_end_slack $inst] $pads [expr {$stop eq "" ? "" : ", $stop"}]]
  }
  foreach line $summary {
    puts $line
  }
  puts [format "useful skew: %d ends, %d buffers" [llength $ends] $padded]
}

# worst setup slack at a register's or a gate's data inputs
proc useful_skew::worst_end_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|SI|SE)$} $name]} continue
    set worst [expr {min($worst, [pin_slack $name max])}]
  }
  return $worst
}

if {[catch useful_skew::run message]} {
  puts $::errorInfo
  error $message
}
