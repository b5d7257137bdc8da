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
export TOP_CLOCK_BALANCE_TCL = $(FXAGG_ROOT)/flow/top/clock_balance.tcl
export TOP_SLICE_CLOCK_REPORT = $(FXAGG_SLICE_VIEWS)/clock_slow.rpt
export CTS_REPAIR_TCL = $(FXAGG_ROOT)/flow/top/cts_repair.tcl
export TOP_FUNC_SDC = $(FXAGG_ROOT)/flow/constraints/fxagg_func.sdc
export HOLD_SLACK_MARGIN = 15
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
