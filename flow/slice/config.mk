export DESIGN_NAME = fxagg_slice
export DESIGN_NICKNAME = fxagg_slice
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# synthesis
export SDC_FILE = flow/constraints/fxagg_slice_func.sdc

# floorplan
# The die is sized for 63% of the core after placement repair. The placed slice holds
# 25,696 um2 (macros 12,680 by their LEF outlines, cells 12,892, taps 123), so the core
# needs 25,696 / 0.63 = 40,790 um2. The core is 197.64 um tall, which is the 168 um macro
# columns and a strip of 14.8 um at each end for the edge registers, and 206.50 um wide,
# which leaves each spine 69.8 um. A margin of 1.08 um (four rows) on every side gives a
# die of 208.656 x 199.8 um, a whole number of rows high and a whole number of 0.432 um steps
# wide (the common multiple of the site width and the M5 track pitch). The die is kept near
# square so that two rows of four slices still give the block an outline of about 2:1.
export DIE_AREA = 0 0 208.656 199.8
export CORE_AREA = 1.08 1.08 207.576 198.72
export MACRO_PLACEMENT_TCL = flow/slice/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/slice/pdn.tcl
export CREDIT_VIAS_TCL = flow/slice/credit_vias.tcl
export SCAN_SWAP_TCL = flow/slice/scan_swap.tcl

# placement
export PINS_TCL = flow/slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export SCAN_STITCH_TCL = flow/slice/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export PLACE_REPAIR_TCL = flow/place_repair.tcl
export PLACE_REPORT_TCL = flow/report_place.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
