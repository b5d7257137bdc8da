# registers' taps delayed to the slices' insertion first, on the same estimates as the repair
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
source $::env(TOP_CLOCK_BALANCE_TCL)

# The constraints hold scan_en by case analysis, so repair passes its buffer tree by, while
# sign-off holds its slews to the limits all the same. It is repaired with the case analysis
# lifted, keeping a fifth of each limit for the routes; the SDC read below sets it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)
check_placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "clock tree %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
