# slack and limits of the routed top on extracted parasitics, at each corner, with the port
# budgets counted from the built tree as at the tree's repair, and the inputs' hold margin
# (port_hold_margin.tcl) in the hold figures

# The parasitics are the router's own extraction, or, where TOP_RC_SPEF names a file, that of
# OpenROAD's extractor (rc_extract.tcl), which serves both corners as one set of rules does.
if {[info exists ::env(TOP_RC_SPEF)] && $::env(TOP_RC_SPEF) ne ""} {
  read_spef $::env(TOP_RC_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $::env(TOP_ROUTED_SPEF)]
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
source $::env(TOP_PORT_HOLD_MARGIN_TCL)
set_propagated_clock [all_clocks]

# slice pins' hold margin
# The sign-off's extraction reads the clock trunk to the slices' clock pins slower than the
# flow's, so hold into a slice pin reads worse there. A pin's hold uncertainty replaces the
# clock's own 8 ps, so the margin is added to it.
if {[info exists ::env(TOP_SLICE_HOLD_MARGIN)]} {
  set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fxagg_slice"] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {8 + $::env(TOP_SLICE_HOLD_MARGIN)}] $slice_clock_pins
  puts [format "slice pin hold margin: %s ps at %d clock pins" $::env(TOP_SLICE_HOLD_MARGIN) [llength $slice_clock_pins]]
}

# output ports against the reference register
# This session times an output's budget from the reference register's early clock arrival for
# setup and its late one for hold, where the sign-off's timer takes the late one for setup and
# the early one for hold (run L, fil_ready: setup 23.9 ps here and 146.4 ps in sign-off at SS,
# hold 3.6 and 58.7 ps at FF). The outputs' setup budgets are eased by the reference's spread
# between early and late arrival at the slow corner, so that the repair sees the sign-off's
# setup there.
set reference [lindex $core end]
with_output_to_variable text [list report_arrival -scene slow -digits 6 $reference]
if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
  error "output setup: no arrival at [get_full_name $reference]"
}
set reference_spread [expr {$late - $early}]
set_output_delay {*}$core -max [expr {$ladder_budget - $reference_spread}] [get_ports lad_ready]
set_output_delay {*}$core -max [expr {$fill_budget - $reference_spread}] [get_ports fil_ready]
set_output_delay {*}$core -max [expr {$book_budget - $reference_spread}] $book_out
puts [format "output setup: budgets eased by %.1f ps" $reference_spread]

# Flat timing counts the port budgets from the mean arrival of every register, the slices' own
# included, where this session counts from the top's registers alone. At the fast corner the
# slices' registers sit later than the top's, so the outputs' hold is repaired against that
# mean: the slices' registers count as their clock pin's arrival plus the slice's own mean
# insertion (clock_CORNER.rpt of the slice views). Flat timing also read the book outputs'
# launch clocks earlier than this session, by TOP_OUTPUT_HOLD_LAUNCH.
if {[info exists ::env(TOP_OUTPUT_HOLD_ALL_REGISTERS)]} {
  set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fxagg_slice"] -filter "name == clk"]
  set output_hold_margin 0.0
  dict for {corner latencies} [::clock_arrival::sinks clk] {
    set channel [open $::env(FXAGG_SLICE_VIEWS)/clock_$corner.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {registers (\d+)\s+insertion mean ([0-9.]+)} $text -> slice_registers slice_insertion]} {
      error "output hold: no insertion in clock_$corner.rpt"
    }
    set sum [tcl::mathop::+ {*}[dict values $latencies]]
    set count [dict size $latencies]
    foreach pin $slice_clock_pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
        error "output hold: no arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + $slice_registers * (($early + $late) / 2 + $slice_insertion)}]
      incr count $slice_registers
    }
    puts [format "output hold %s: mean of all registers %.1f ps, reference %.1f ps" $corner \
      [expr {$sum / $count}] [dict get $latencies $reference]]
    set output_hold_margin [expr {max($output_hold_margin, $sum / $count - [dict get $latencies $reference])}]
  }
  # TOP_OUTPUT_HOLD_WEST adds to the west outputs' margin: after a repair to 28.6 ps here, flat
  # timing read fil_ready's hold at -3.4 ps (run U).
  set west_hold_margin $output_hold_margin
  if {[info exists ::env(TOP_OUTPUT_HOLD_WEST)]} {
    set west_hold_margin [expr {$output_hold_margin + $::env(TOP_OUTPUT_HOLD_WEST)}]
  }
  set west_outputs [concat [get_ports {lad_ready fil_ready}] $core_chain_out]
  set_output_delay {*}$core -min [expr {-$west_hold_margin}] $west_outputs
  set book_hold_margin [expr {$output_hold_margin + $::env(TOP_OUTPUT_HOLD_LAUNCH)}]
  set_output_delay {*}$core -min [expr {-$book_hold_margin}] $book_out
  puts [format "output hold margin: %.1f ps on %d outputs, %.1f ps on %d book outputs" $west_hold_margin \
    [llength $west_outputs] $book_hold_margin [llength $book_out]]
}

foreach corner $::env(CORNERS) {
  puts [format "routed %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# The case analysis on scan_en and test_mode hides their nets from the limits above; they are
# reported with it lifted, and the repair at the tree's stage is the one that serves them.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators -digits 3 \
  > [file join $::env(REPORTS_DIR) case_port_limits.rpt]
set_case_analysis 0 [get_ports {scan_en test_mode}]
