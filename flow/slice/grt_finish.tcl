# The repairs reroute only the nets they touch, which left 163 gcell edges over the reserve.
# The repaired slice is routed globally once more, whole, before detailed routing reads the
# guides.
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "global route %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
