# ECO on the routed top, run after the stock fill step has copied 5_route.odb: repair setup,
# hold and the limits on extracted parasitics, route the changes and extract again, keeping
# only rounds that pay
set ::env(TOP_ROUTED_SPEF) 5_route.spef
source $::env(TOP_ROUTED_REPORT_TCL)

# sign-off extracts afresh, so the repair aims at a few ps of margin on both sides; with 5 ps
# for hold, the routed top took 3,793 hold buffers in a round that was then undone, having
# lost 47 ps of setup
set setup_margin 5
set hold_margin 3
set hold_met [expr {[worst_slack -min] >= $hold_margin}]
set misses [expr {[worst_slack -max] < $setup_margin || !$hold_met}]
set limits $::env(REPORTS_DIR)/5_eco_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
if {[string trim [read [set channel [open $limits]]][close $channel]] ne ""} {
  set misses 1
}
if {$misses} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  remove_fillers
  set_opt_config -area_per_period $::env(TOP_AREA_PER_PERIOD)
  # where hold is met at its margin already, hold repair is left out: in one routed top it
  # added 2,021 buffers at a worst hold slack of 5.6 ps, in a round that was undone
  set hold_args [expr {$hold_met ? "-skip_hold" : ""}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args \
    -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -route_args "-droute_end_iter 64 -verbose 1"
  filler_placement [lsort -unique $fillers]
  global_connect
  check_placement
  set ::env(TOP_ROUTED_SPEF) 6_1_fill.spef
  source $::env(TOP_ROUTED_REPORT_TCL)
} else {
  puts "eco: nothing to repair"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
