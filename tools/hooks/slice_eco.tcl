# ECO on the routed slice, run after the stock fill step has copied 5_route.odb: repair on
# extracted parasitics, route the changes and extract again, keeping only rounds that pay
set ::env(SLICE_ROUTED_SPEF) 5_route.spef
source $::env(SLICE_ROUTED_REPORT_TCL)
source $::env(SLICE_SLVT_RECOVER_TCL)

# sign-off extracts afresh, so the repair aims at a few ps of margin on both sides
set setup_margin 5
set hold_margin 5
set misses [expr {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin}]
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
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -route_args "-droute_end_iter 64 -verbose 1"
  filler_placement [lsort -unique $fillers]
  global_connect
  check_placement
  set ::env(SLICE_ROUTED_SPEF) 6_1_fill.spef
  source $::env(SLICE_ROUTED_REPORT_TCL)
} else {
  puts "eco: nothing to repair"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
