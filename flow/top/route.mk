include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# From the clock tree on, timing and repair run at both corners, each with the slice's view of
# that corner. Placement stays at the slow corner alone.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FXAGG_SLICE_VIEWS)/fxagg_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FXAGG_SLICE_VIEWS)/fxagg_slice_fast.lib

# clock tree
# The stock repair after the tree is skipped; cts_repair.tcl repairs once the port budgets count
# from the built tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CLOCK_TREE_TCL = $(FXAGG_ROOT)/flow/top/clock_tree.tcl
export TOP_CLOCK_PROCS_TCL = $(FXAGG_ROOT)/flow/top/clock_procs.tcl
export TOP_CLOCK_BALANCE_TCL = $(FXAGG_ROOT)/flow/top/clock_balance.tcl
export TOP_CLOCK_REBALANCE_TCL = $(FXAGG_ROOT)/flow/top/clock_rebalance.tcl
export TOP_CASE_LIMITS_TCL = $(FXAGG_ROOT)/flow/top/case_limits.tcl
# Sign-off read long resistive nets' slews up to 1.8 times the flow's extraction (_48905_/A:
# 400 ps against 218 ps, with the same wire resistance and 11% more capacitance), so the repair
# on the routed top holds every pin to 200 ps in place of the library's 320 ps.
export TOP_ECO_MAX_SLEW = 200
# Sign-off extracts afresh, so the repair on the routed top aims at a few ps of margin on both
# sides. With 5 ps for hold on a top whose taps the tree's balance had left 60 ps apart, a round
# took 3,793 hold buffers and lost 47 ps of setup, and was undone; with the taps balanced again
# on the routed top, 3 ps left one end at -4.7 ps at FF in sign-off (a top register into a slice
# pin), so the hold margin is 8 ps.
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_HOLD_MARGIN = 8
export TOP_SLICE_CLOCK_REPORT = $(FXAGG_SLICE_VIEWS)/clock_slow.rpt
export CTS_REPAIR_TCL = $(FXAGG_ROOT)/flow/top/cts_repair.tcl
export TOP_FUNC_SDC = $(FXAGG_ROOT)/flow/constraints/fxagg_func.sdc
export HOLD_SLACK_MARGIN = 15
export TOP_PORT_HOLD_MARGIN_TCL = $(FXAGG_ROOT)/flow/top/port_hold_margin.tcl
export TOP_PORT_HOLD_MARGIN = 20
export SETUP_SLACK_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# No repair at global route: its parasitics price the clock trunk at the minimum width, since
# the estimate knows no rule's width, and the skew that it then sees between the slices' pins
# and the taps took 16,494 hold buffers that the wide trunk does not need.
export SKIP_INCREMENTAL_REPAIR = 1

# routing: layer reserves are set before global routing, since the stock flow applies
# FASTROUTE_TCL at the floorplan only
export TOP_ROUTE_LAYERS_TCL = $(FXAGG_ROOT)/flow/top/fastroute.tcl

# only filler cells fill the rows after routing
override export FILL_CELLS = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# final report
export PRE_FINAL_REPORT_TCL = $(FXAGG_ROOT)/flow/top/final_rc.tcl
