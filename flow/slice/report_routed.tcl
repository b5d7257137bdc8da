# slack and limits of the routed slice on extracted parasitics, at each corner

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) $::env(SLICE_ROUTED_SPEF)]
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  puts [format "routed %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# The case analysis on scan_en hides its tree from the limits above, so its slews and loads
# are checked with the case analysis lifted. A miss stops the stage: the repair here times
# the slice with scan_en held, and the tree is repaired at the clock tree stage.
unset_case_analysis [get_ports scan_en]
set scan_report [file join $::env(REPORTS_DIR) scan_enable_limits.rpt]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $scan_report
set_case_analysis 0 [get_ports scan_en]
if {[string trim [read [set channel [open $scan_report]]][close $channel]] ne ""} {
  error "the scan enable tree misses its limits after routing, see $scan_report"
}
