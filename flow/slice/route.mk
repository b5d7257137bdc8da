include flow/slice/config.mk

# From the clock tree on, timing and repair run at both corners, with the macros' typical
# views in each. Placement stays at the slow corner alone.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
# The stock repair after the tree is skipped. The repair in cts_repair.tcl follows once the
# SRAMs are on the tree and the port budgets count from its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_PREPARE_TCL = flow/slice/cts_prepare.tcl
export CTS_REPAIR_TCL = flow/slice/cts_repair.tcl
export SLICE_CLOCK_REPORT_TCL = flow/slice/report_clock.tcl
export SLICE_PORT_BUFFERS_TCL = flow/slice/port_buffers.tcl
export SLICE_SCAN_ENABLE_TREE_TCL = flow/slice/scan_enable_tree.tcl
export SLICE_FUNC_SDC = flow/constraints/fxagg_slice_func.sdc

# Hold is repaired to 15 ps at both corners. Flat timing at the top reads hold inside a block
# 4 to 6 ps worse than the block alone, and the repair's last slack lies up to some 10 ps from
# sign-off's.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# routing: the layer reserves are set before global routing, since the stock flow applies
# FASTROUTE_TCL at the floorplan only
export SLICE_ROUTE_LAYERS_TCL = flow/slice/fastroute.tcl
export SLICE_ROUTE_FINISH_TCL = flow/slice/grt_finish.tcl

# Only filler cells fill the rows after routing. Decap cells placed then can break spacing
# to the wires already routed. The platform appends its decap cells of every Vt to the list
# unless it is set with override.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
