# Balance the top's clock again on the routed layout (DR9), as edits for the router to follow.
# The tree's balance (clock_balance.tcl) reads placement parasitics, which the routed trunk and
# feeders do not follow evenly: in the first routed run on this flow the taps' registers came out
# 45 to 165 ps before the slice registers' insertion at the slow corner, the southern taps the
# most, and the input path bk1_ready to u_egress.u_bk1.in_ready missed setup by 57 ps against
# the mean arrival.
#
# Read with the extracted parasitics at the slow corner: each tap's registers' mean late arrival
# is held against the slice pins' mean plus the slice's own insertion, and the tap gets buffers
# at its input where its registers are early, or loses padding buffers of the tree's balance
# where they are late. The caller places and routes the edits; ::rebalance_edits counts them.

set ::rebalance_block [ord::get_db_block]
set ::rebalance_pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::rebalance_edits 0

source $::env(TOP_CLOCK_PROCS_TCL)
set ::rebalance_slice_insertion [slice_clock_insertion]

proc rebalance_taps {} {
  set taps {}
  foreach inst [$::rebalance_block getInsts] {
    if {[regexp {^clk_tap_[a-z]+_[0-9]+(_registers)?$} [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  return [lsort $taps]
}

# slice pins' mean, and each tap's registers' mean
proc rebalance_means {} {
  set slice_pins [lmap inst [get_cells -filter "ref_name == fxagg_slice"] {string cat [get_full_name $inst] /clk}]
  set means [dict create slice_pins [mean_arrival $slice_pins]]
  foreach tap [rebalance_taps] {
    set net [[[$::rebalance_block findInst $tap] findITerm Y] getNet]
    dict set means $tap [mean_arrival [clock_sinks $net]]
  }
  return $means
}

# the padding buffers that feed a tap or a clock gate in a chain, nearest it first
proc rebalance_chain {name {pin A}} {
  set chain {}
  set inst [$::rebalance_block findInst $name]
  while 1 {
    set net [[$inst findITerm $pin] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^clk_(re)?pad_[0-9]+$} [$driver getName]]} {
      break
    }
    if {[llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $driver
    set inst $driver
    set pin A
  }
  return $chain
}

proc rebalance_add {name count {pin A}} {
  set inst [$::rebalance_block findInst $name]
  set input [$inst findITerm $pin]
  set feeder [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $::rebalance_block $::rebalance_pad_master clk_repad_[incr ::rebalance_pad_count]]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feeder
    set feeder [odb::dbNet_create $::rebalance_block [$pad getName]_out]
    $feeder setSigType CLOCK
    [$pad findITerm Y] connect $feeder
  }
  $input connect $feeder
  incr ::rebalance_edits $count
}

proc rebalance_remove {name count {pin A}} {
  set input [[$::rebalance_block findInst $name] findITerm $pin]
  set removed 0
  foreach pad [rebalance_chain $name $pin] {
    if {$removed >= $count} {
      break
    }
    set inner [[$pad findITerm Y] getNet]
    set outer [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $inner
    $input connect $outer
    incr removed
  }
  incr ::rebalance_edits $removed
  return $removed
}

# delay of a padding buffer on the routed layout, from the chains that the tree's balance left
proc rebalance_unit {} {
  set gains {}
  foreach inst [$::rebalance_block getInsts] {
    if {[regexp {^clk_pad_[0-9]+$} [$inst getName]]} {
      lappend gains [expr {[arrival [$inst getName]/Y] - [arrival [$inst getName]/A]}]
    }
  }
  if {[llength $gains] == 0} {
    error "clock rebalance: no padding buffers to measure"
  }
  return [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
}

# the taps' spread once the edits are routed and extracted
proc rebalance_spread {} {
  set means [rebalance_means]
  set target [expr {[dict get $means slice_pins] + $::rebalance_slice_insertion}]
  dict unset means slice_pins
  set values [dict values $means]
  puts [format "clock rebalance: target %.1f ps, registers' tap means %.1f to %.1f ps" $target \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {![info exists ::rebalance_pad_count]} {
  set ::rebalance_pad_count 0
}
set means [rebalance_means]
set pin_mean [dict get $means slice_pins]
dict unset means slice_pins
set target [expr {$pin_mean + $::rebalance_slice_insertion}]
set unit [rebalance_unit]
puts [format "clock rebalance: slice pins %.1f ps, target %.1f ps, %.1f ps a buffer" $pin_mean $target $unit]
# Each clock gate is then aimed at the target from where its tap's edit leaves it, with
# buffers at its clock input, or fewer of those that the tree's balance put there.
set gate_means [dict create]
foreach tap [dict keys $means] {
  dict set gate_means $tap [tap_gate_means $tap]
}
set gate_edits 0
dict for {tap mean} $means {
  set count [expr {int(round(($target - $mean) / $unit))}]
  if {$count > 0} {
    rebalance_add $tap $count
    set done "+$count"
  } elseif {$count < 0} {
    set count [expr {-[rebalance_remove $tap [expr {-$count}]]}]
    set done $count
  } else {
    set done 0
  }
  puts [format "  %-28s %7.1f ps, %+6.1f ps, buffers %s" $tap $mean [expr {$mean - $target}] $done]
  dict for {gate gate_mean} [dict get $gate_means $tap] {
    set gate_count [expr {int(round(($target - $gate_mean) / $unit)) - $count}]
    if {$gate_count > 0} {
      rebalance_add $gate $gate_count CLK
      incr gate_edits $gate_count
    } elseif {$gate_count < 0} {
      incr gate_edits [rebalance_remove $gate [expr {-$gate_count}] CLK]
    }
  }
}
puts "clock rebalance: $gate_edits buffers added or removed at clock gates"
puts "clock rebalance: $::rebalance_edits buffers added or removed"
