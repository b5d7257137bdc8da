# Second ECO on the routed top, run after the stock fill step has copied the first ECO's result
# in a flow variant of its own. The router's extraction reads the top's long nets faster than
# OpenROAD's extractor, which the sign-off runs: on run U the first ECO ended at setup -34.3 ps and
# hold +2.3 ps, and the sign-off read -54.9 ps and -1.2 ps. Here the timing and the limits are read
# on OpenROAD's extraction of the same layout (rc_extract.tcl; report_routed.tcl with TOP_RC_SPEF),
# repaired at small margins, and the router places and routes the edits.

# the masters of the routed top's filler cells, which go back in at the end
set fillers [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  [$inst getMaster] getName
}]]

follow_edits
source $::env(TOP_ROUTED_REPORT_TCL)

set setup_margin $::env(TOP_SIGNOFF_ECO_SETUP_MARGIN)
set hold_margin $::env(TOP_SIGNOFF_ECO_HOLD_MARGIN)
set_max_transition $::env(TOP_SIGNOFF_ECO_MAX_SLEW) [current_design]
remove_fillers
set_opt_config -area_per_period $::env(TOP_SIGNOFF_ECO_AREA_PER_PERIOD)
# the repair takes seconds on the top's own cells, so it runs at high effort
set_effort high

proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "signoff eco %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 1}
  set pins [regexp -all -line {\(VIOLATED\)} $text]
  puts "signoff eco $label: $pins pins over the slew or capacitance limit"
}

eco_slack before
# cells at either end of a long net over a slice move to the slice's edge
if {[info exists ::env(TOP_EDGE_CELLS_TCL)]} {
  source $::env(TOP_EDGE_CELLS_TCL)
}
# weak cells on the paths to the outputs with a narrow window are sized up, only where
# TOP_OUTPUT_TRIM_TCL is given (the build leaves it out: flow/top/output_trim.tcl)
if {[info exists ::env(TOP_OUTPUT_TRIM_TCL)]} {
  source $::env(TOP_OUTPUT_TRIM_TCL)
}
repair_design
# ends that sizing cannot reach get their registers' or clock gates' clocks delayed first
if {[info exists ::env(TOP_USEFUL_SKEW_TCL)]} {
  source $::env(TOP_USEFUL_SKEW_TCL)
  eco_slack skewed
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers on a long net can drive its wire with a small cell; the limits are repaired again,
# and hold once more for what the resized cells took from it.
repair_design
repair_timing -hold -hold_margin $hold_margin
eco_slack repaired

set followed [follow_edits -detailed -route_args "-droute_end_iter 64 -verbose 1" \
  -extract_args "-ext_model_file $::env(RCX_RULES)"]
puts "signoff eco: routed, $followed"
global_route -end_incremental
# the routed slack on the router's own extraction, as the route check reads it
unset ::env(TOP_RC_SPEF)
set ::env(TOP_ROUTED_SPEF) 6_1_fill.spef
source $::env(TOP_ROUTED_REPORT_TCL)

filler_placement $fillers
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
