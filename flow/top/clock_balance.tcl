# Balance the top's clock after the tree builder (DR9): every region tap is delayed until its
# registers are clocked the slice's own insertion after the slices' clock pins, so that a top
# register and the slice register across a port see the same edge. Arrivals are read at the
# slow corner with placement parasitics; each tap gets a chain of LVT buffers at its input, in
# two rounds, the first aiming short so that the second only adds.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::clock_pad_count 0

# the slice's mean register insertion at the slow corner, from its views
set report [open $::env(TOP_SLICE_CLOCK_REPORT)]
set text [read $report]
close $report
if {![regexp {insertion mean ([0-9.]+)} $text -> slice_insertion]} {
  error "clock balance: no insertion in $::env(TOP_SLICE_CLOCK_REPORT)"
}

# registers behind a net, through the tree's buffers and the clock gates
proc clock_sinks {net} {
  set sinks {}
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
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$inst getName]/CLK
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock balance: no clock arrival at $pin"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no registers"
  }
  return [expr {$total / $count}]
}

# puts count buffers between a tap buffer and its feeder, beside the tap
proc pad_input {tap_name count} {
  set block [ord::get_db_block]
  set tap [$block findInst $tap_name]
  set input [$tap findITerm A]
  set feeder [$input getNet]
  lassign [$tap getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name clk_pad_[incr ::clock_pad_count]
    set pad [odb::dbInst_create $block $::pad_master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feeder
    set feeder [odb::dbNet_create $block $name]
    $feeder setSigType CLOCK
    [$pad findITerm Y] connect $feeder
  }
  $input connect $feeder
}

set slice_pins [lmap inst [get_cells -filter "ref_name == fxagg_slice"] {string cat [get_full_name $inst] /clk}]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_[a-z]+_[0-9]+$} [$inst getName]]} {
    lappend taps [$inst getName]
  }
}

set_propagated_clock [all_clocks]
foreach round {1 2} {
  estimate_parasitics -placement
  set pin_mean [mean_arrival $slice_pins]
  set means [dict create]
  foreach tap $taps {
    dict set means $tap [mean_arrival [clock_sinks [[[$block findInst $tap] findITerm Y] getNet]]]
  }
  set target [expr {max($pin_mean + $slice_insertion, [tcl::mathfunc::max {*}[dict values $means]])}]
  puts [format "clock balance round %d: slice pins %.1f ps, target %.1f ps" $round $pin_mean $target]

  # the buffer's delay is taken from the first tap that gets one
  set unit 15.0
  if {$round == 2 && [info exists measured_unit]} {
    set unit $measured_unit
  }
  set aim [expr {$round == 1 ? 0.8 : 1.0}]
  dict for {tap mean} $means {
    set count [expr {int(floor(($target - $mean) * $aim / $unit + ($round == 2 ? 0.5 : 0.0)))}]
    puts [format "  %-20s %7.1f ps, %2d buffers" $tap $mean $count]
    if {$count > 0} {
      pad_input $tap $count
      dict set padded $tap [list $mean $count]
    }
  }
  set pin_pad [expr {int(floor(($target - $slice_insertion - $pin_mean) * $aim / $unit + ($round == 2 ? 0.5 : 0.0)))}]
  if {$pin_pad > 0} {
    puts [format "  %-20s %7.1f ps, %2d buffers" clk_trunk_1 $pin_mean $pin_pad]
    pad_input clk_trunk_1 $pin_pad
  }

  # delay per buffer from the padded taps
  if {$round == 1 && [info exists padded]} {
    estimate_parasitics -placement
    set gains {}
    dict for {tap entry} $padded {
      lassign $entry before count
      set after [mean_arrival [clock_sinks [[[$block findInst $tap] findITerm Y] getNet]]]
      lappend gains [expr {($after - $before) / $count}]
    }
    set measured_unit [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    puts [format "clock balance: %.1f ps per buffer" $measured_unit]
    unset padded
  }
}

global_connect
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)
estimate_parasitics -placement
set pin_mean [mean_arrival $slice_pins]
set low 1e9
set high -1e9
foreach tap $taps {
  set mean [mean_arrival [clock_sinks [[[$block findInst $tap] findITerm Y] getNet]]]
  set low [expr {min($low, $mean)}]
  set high [expr {max($high, $mean)}]
}
puts [format "clock balance: slice pins %.1f ps, registers' tap means %.1f to %.1f ps, aim %.1f ps" \
  $pin_mean $low $high [expr {$pin_mean + $slice_insertion}]]
