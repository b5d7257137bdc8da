# slack and limits of the routed top on extracted parasitics, at each corner, with the port
# budgets counted from the built tree as at the tree's repair, and the inputs' hold margin
# (port_hold_margin.tcl) in the hold figures

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) $::env(TOP_ROUTED_SPEF)]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
source $::env(TOP_PORT_HOLD_MARGIN_TCL)
set_propagated_clock [all_clocks]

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
