ifndef FXAGG_ROOT
FXAGG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
FXAGG_SLICE_VIEWS ?= $(FXAGG_ROOT)/build/fxagg_slice

export DESIGN_NAME = fxagg
export DESIGN_NICKNAME = fxagg
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FXAGG_ROOT)/build/fxagg/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(FXAGG_ROOT)/flow/constraints/fxagg_func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# the hardened slice, placed eight times
export ADDITIONAL_LEFS = $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef
export ADDITIONAL_LIBS = $(FXAGG_SLICE_VIEWS)/fxagg_slice_slow.lib

# The die follows the slice abstract: across, the west column of 60 um, four slices with
# channels of 8 um between them and the east column of 26 um; up, the south margin of 24 um,
# two slices with the middle channel of 12 um and the north margin of 18 um.
FXAGG_SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef)
FXAGG_DIE := $(shell echo $(FXAGG_SLICE_SIZE) | awk '{printf "%.3f %.3f", 60 + 4 * $$1 + 3 * 8 + 26, 24 + 2 * $$2 + 12 + 18}')

# floorplan
export DIE_AREA = 0 0 $(FXAGG_DIE)
export CORE_AREA = 1.08 1.08 $(shell echo $(FXAGG_DIE) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export MACRO_PLACEMENT_TCL = $(FXAGG_ROOT)/flow/top/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FXAGG_ROOT)/flow/top/pins.tcl
# a row halo of 4 um beside the slices leaves the 8 um column channels without rows
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FXAGG_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(FXAGG_ROOT)/flow/top/post_pdn.tcl
export SCAN_SWAP_TCL = $(FXAGG_ROOT)/flow/top/scan_swap.tcl

# placement: scan chains stitched after the first global placement, setup repair before the
# clock tree, then the placed timing report
export SCAN_STITCH_TCL = $(FXAGG_ROOT)/flow/top/scan_stitch.tcl
# The default legalizer packs rows afresh, which moves cells in the narrow middle channel by
# hundreds of microns; the diamond legalizer keeps every legal cell where it stands.
export TOP_LEGALIZER_ARGS = -use_diamond_legalizer
export DETAIL_PLACEMENT_ARGS = $(TOP_LEGALIZER_ARGS)
export LAYER_PARASITICS_FILE = $(FXAGG_ROOT)/flow/top/wire_rc.tcl
export PLACE_REPAIR_TCL = $(FXAGG_ROOT)/flow/top/place_repair.tcl
export PLACE_REPORT_TCL = $(FXAGG_ROOT)/flow/report_place.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
