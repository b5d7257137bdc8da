# registers' taps delayed to the slices' insertion first, on the same estimates as the repair
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
source $::env(TOP_CLOCK_BALANCE_TCL)

# The constraints hold scan_en and test_mode by case analysis, so the flow gave them no port
# buffer and repair passes their nets by, while sign-off holds their slews to the limits all
# the same: in a routed run test_mode reached the middle of the die over 525 um of unbuffered
# wire, at 670 ps of slew. Each gets a buffer beside its pin, kept by dont_touch, and both are
# repaired with the case analysis lifted, keeping a fifth of each limit for the routes; the
# SDC read below sets it again.
set block [ord::get_db_block]
set die [$block getDieArea]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers {}
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
  set inner_net [odb::dbNet_create $block "port_net_$name"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 4000), [$die xMax] - 4000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 4000), [$die yMax] - 4000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
global_connect
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)
set_dont_touch [get_cells $port_buffers]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
source $::env(TOP_PORT_HOLD_MARGIN_TCL)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M6
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# Hold repair stopped at its default limit of buffers (13,383, RSZ-0508) with 55 ends still
# missing by up to 62 ps, most of them scan hops between registers of different taps.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30
# Setup repair's new buffers can drive past the slew limit: sign-off of run G found 24 pins over
# it (rebuffer8053/A at 456 ps against 320), where the flow's extraction saw 2. The limits are
# repaired again here with a fifth of each kept for the routes.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)
check_placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "clock tree %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
