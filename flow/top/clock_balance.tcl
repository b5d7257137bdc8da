# Balance the top's clock after the tree builder (DR9): every region tap is delayed until its
# registers are clocked the slice's own insertion after the slices' clock pins, so that a top
# register and the slice register across a port see the same edge. Arrivals are read at the
# slow corner with placement parasitics. Each tap gets a chain of LVT buffers at its input, in
# two rounds, the first aiming short so that the second only adds.

set block [ord::get_db_block]
set ::pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::clock_pad_count 0

source $::env(TOP_CLOCK_PROCS_TCL)
set slice_insertion [slice_clock_insertion]

# mean arrival at the slice pins and at each tap's registers
proc clock_means {taps slice_pins} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set means [dict create]
  dict set means slice_pins [mean_arrival $slice_pins]
  foreach tap $taps {
    dict set means $tap [mean_arrival [clock_sinks [[[$block findInst $tap] findITerm Y] getNet]]]
  }
  return $means
}

# puts count buffers between a cell's clock input and its feeder, beside the cell
proc pad_input {name count {pin A}} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm $pin]
  set feeder [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $::pad_master clk_pad_[incr ::clock_pad_count]]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feeder
    set feeder [odb::dbNet_create $block [$pad getName]_out]
    $feeder setSigType CLOCK
    [$pad findITerm Y] connect $feeder
  }
  $input connect $feeder
}

set slice_pins [lmap inst [get_cells -filter "ref_name == fxagg_slice"] {string cat [get_full_name $inst] /clk}]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_[a-z]+_[0-9]+(_registers)?$} [$inst getName]]} {
    lappend taps [$inst getName]
  }
}

set_propagated_clock [all_clocks]
set unit 15.0

# A tap's clock gates are padded at their clock inputs up to its latest gate, and no further
# than the slices' registers, before the taps are balanced on their means: balanced on its mean
# alone, a tap had left the input ports' registers, on gates with shallow trees, 50 to 90 ps
# early against the mean clock arrival in sign-off.
estimate_parasitics -placement
set target [expr {[mean_arrival $slice_pins] + $slice_insertion}]
set gate_count 0
set gate_pads 0
foreach tap $taps {
  set gate_means [tap_gate_means $tap]
  if {[dict size $gate_means] < 2} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[dict values $gate_means]]
  dict for {gate mean} $gate_means {
    set count [expr {int(round((min($latest, $target) - $mean) / $unit))}]
    if {$count > 0} {
      pad_input $gate $count CLK
      incr gate_count
      incr gate_pads $count
    }
  }
}
puts [format "clock balance: %d clock gates padded with %d buffers toward their taps' latest" \
  $gate_count $gate_pads]
foreach round {1 2} {
  set means [clock_means $taps $slice_pins]
  set pin_mean [dict get $means slice_pins]
  dict unset means slice_pins
  # A tap already later than the target keeps its place. The slices' trunk is not padded for
  # it, since that adds to the insertion of every slice.
  set target [expr {$pin_mean + $slice_insertion}]
  puts [format "clock balance round %d: slice pins %.1f ps, target %.1f ps" $round $pin_mean $target]

  set aim [expr {$round == 1 ? 0.8 : 1.0}]
  set rounding [expr {$round == 1 ? 0.0 : 0.5}]
  set padded [dict create]
  dict for {tap mean} $means {
    set count [expr {int(floor(($target - $mean) * $aim / $unit + $rounding))}]
    puts [format "  %-20s %7.1f ps, %2d buffers" $tap $mean $count]
    if {$count > 0} {
      pad_input $tap $count
      dict set padded $tap [list $mean $count]
    }
  }
  # delay per buffer, from the taps padded in the first round
  if {$round == 1 && [dict size $padded] > 0} {
    set after [clock_means [dict keys $padded] $slice_pins]
    set gains {}
    dict for {tap entry} $padded {
      lassign $entry before count
      lappend gains [expr {([dict get $after $tap] - $before) / $count}]
    }
    set unit [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    puts [format "clock balance: %.1f ps per buffer" $unit]
  }
}

global_connect
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)
set means [clock_means $taps $slice_pins]
set pin_mean [dict get $means slice_pins]
dict unset means slice_pins
puts [format "clock balance: slice pins %.1f ps, registers' tap means %.1f to %.1f ps, aim %.1f ps" \
  $pin_mean [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
  [expr {$pin_mean + $slice_insertion}]]
set gate_means {}
foreach tap $taps {
  lappend gate_means {*}[dict values [tap_gate_means $tap]]
}
puts [format "clock balance: clock gates' register means %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means]]
