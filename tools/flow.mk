FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
SIGNOFF_SDC_DIR ?= /opt/signoff
ASAP7 = $(FLOW_HOME)/platforms/asap7

.PHONY: slice-synth slice-floorplan slice-place slice-early slice-check slice-abstract \
  slice-cts slice-grt slice-route slice-eco slice-final slice-gds slice-views slice-signoff slice-picture

# every stage keeps the hash of what it read and runs again only when that changes
define stage
	@mkdir -p $(dir $(2)); \
	hash=$$( { cat $(3); echo '$(4)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(2) 2>/dev/null)" ] && [ -f $(5) ]; then \
	  echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	  rm -f $(2) && $(6) && echo "$$hash" > $(2); \
	fi
endef

# slice
SLICE_RTL ?= rtl/fxagg_pkg.sv $(sort $(wildcard rtl/cells/*.sv rtl/mem/*.sv rtl/slice/*.sv))
SLICE_WORK = $(abspath $(BUILD))/fxagg_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/fxagg_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/fxagg_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/fxagg_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_SDC = flow/constraints/fxagg_slice_func.sdc flow/constraints/fxagg_slice_common.sdc

# synthesis at the slow corner, with the flops that have no scan twin barred
SYNTH_VT = LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram7_128x64.lib
SYNTH_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

SLICE_SYNTH_ENV = RESULTS_DIR=$(SLICE_RESULTS) REPORTS_DIR=$(SLICE_REPORTS) \
  NUM_CORES=$(FLOW_THREADS) DESIGN_NAME=fxagg_slice \
  SYNTH_RTL_FILES="$(SLICE_RTL)" SYNTH_DEFINES="$(SYNTH_DEFINES)" SDC_FILE=flow/constraints/fxagg_slice_func.sdc \
  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIB_FILES="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef SC_LEF=$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  ADDITIONAL_LEFS="$(SYNTH_LEFS)" \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_L H" TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L" \
  MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_L A Y"

slice-synth:
	$(call stage,slice-synth,$(SLICE_STAMPS)/synth,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_DEFINES),$(SLICE_RESULTS)/1_2_yosys.v, \
	  mkdir -p $(SLICE_RESULTS) $(SLICE_LOGS) $(SLICE_REPORTS) && \
	  $(SLICE_SYNTH_ENV) gatesyn tools/synth.tcl > $(SLICE_LOGS)/1_2_yosys.log 2>&1 && \
	  cp flow/constraints/fxagg_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc && \
	  grep -h "FLOW-040" $(SLICE_LOGS)/1_2_yosys.log)

# layout stages on the stock flow, with the router's own executable
LAYOUT_EXE ?= $(shell command -v laypnr)
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*
slice_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
SLICE_ORFS = $(call slice_orfs,flow/slice/config.mk) \
  PRE_FLOORPLAN_TCL=$(CURDIR)/tools/hooks/pre_floorplan.tcl \
  POST_FLOORPLAN_TCL=$(CURDIR)/tools/hooks/post_floorplan.tcl \
  POST_PDN_TCL=$(CURDIR)/tools/hooks/slice_post_pdn.tcl \
  PRE_IO_PLACEMENT_TCL=$(CURDIR)/tools/hooks/pre_io_placement.tcl \
  POST_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/tools/hooks/post_global_place_skip_io.tcl \
  POST_DETAIL_PLACE_TCL=$(CURDIR)/tools/hooks/post_detail_place.tcl
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
SLICE_HOOKS = tools/hooks/pre_floorplan.tcl tools/hooks/post_floorplan.tcl tools/hooks/slice_post_pdn.tcl tools/hooks/pre_io_placement.tcl \
  tools/hooks/post_global_place_skip_io.tcl tools/hooks/post_detail_place.tcl

slice-floorplan: slice-synth
	$(call stage,slice-floorplan,$(SLICE_STAMPS)/floorplan,$(SLICE_RESULTS)/1_2_yosys.v $(SLICE_SDC) flow/slice/config.mk flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/slice/credit_vias.tcl flow/slice/scan_swap.tcl $(SLICE_HOOKS),$(LAYOUT_VERSION) $(LAYOUT_DONT_USE) $(FLOW_THREADS),$(SLICE_RESULTS)/2_floorplan.odb, \
	  $(SLICE_ORFS) do-1_synth do-floorplan)

slice-place: slice-floorplan
	$(call stage,slice-place,$(SLICE_STAMPS)/place,$(SLICE_STAMPS)/floorplan flow/slice/pins.tcl flow/slice/scan_stitch.tcl flow/place_repair.tcl flow/report_place.tcl,$(LAYOUT_VERSION),$(SLICE_RESULTS)/3_place.def, \
	  $(SLICE_ORFS) do-place)

EARLY_JOBS ?= $(FLOW_THREADS)

slice-early: slice-place
	signoff run signoff/fxagg_slice.toml -j $(EARLY_JOBS) --early $(SLICE_RESULTS)/3_place.def --out $(abspath $(BUILD))/signoff/fxagg_slice.early

slice-check: slice-place
	python3 flow/check_floorplan.py slice $(SLICE_RESULTS)/3_place.def --config flow/slice/config.mk

# abstract of the slice for the top: LEF, and a timing view per corner, each corner in a
# session of its own so that the fast view keeps the fast clock-to-output; slice-abstract
# writes them from the placed slice, slice-views from the routed one
SLICE_VIEWS = $(abspath $(BUILD))/fxagg_slice
corner_libs = $(foreach vt,$(SYNTH_VT), \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SYNTH_MACRO_LIBS)
# one corner's view: $(1) corner, $(2) library corner, $(3) folder, $(4) database, $(5) SPEF of a
# routed database, $(6) log name, $(7) more settings
slice_view = CORNER_NAME=$(1) CORNER_LIBS="$(call corner_libs,$(2))" LIB_OUT=$(3)/fxagg_slice_$(1).lib \
  VIEW_DB=$(4) VIEW_SPEF=$(5) SLICE_CLOCK_REPORT=$(3)/clock_$(1).rpt PLATFORM_DIR=$(ASAP7) $(7) \
  laypnr -exit -no_init -threads $(FLOW_THREADS) flow/slice/abstract.tcl > $(SLICE_LOGS)/$(6)_$(1).log 2>&1

slice-abstract: slice-place
	$(call stage,slice-abstract,$(SLICE_STAMPS)/abstract,$(SLICE_STAMPS)/place flow/slice/abstract.tcl $(SLICE_SDC),$(LAYOUT_VERSION),$(SLICE_VIEWS)/fxagg_slice_fast.lib, \
	  $(call slice_view,slow,SS,$(SLICE_VIEWS),$(SLICE_RESULTS)/3_place.odb,,abstract,LEF_OUT=$(SLICE_VIEWS)/fxagg_slice.lef) && \
	  $(call slice_view,typical,TT,$(SLICE_VIEWS),$(SLICE_RESULTS)/3_place.odb,,abstract) && \
	  $(call slice_view,fast,FF,$(SLICE_VIEWS),$(SLICE_RESULTS)/3_place.odb,,abstract))

# clock tree, routing and the finished layout read route.mk, which adds the fast corner.
# The tree is built with LVT buffers and its skew bounded, since the builder otherwise
# spends skew on timing and the ports' registers must stay near the mean arrival. The slew
# aim holds at the slow corner. With buffers up to BUFx12f and an aim of 60 ps the tree's
# mean insertion at SS was 305 ps by its own estimate, over the 280 ps that the top allows
# for; BUFx16f and BUFx24 brought it to 264 ps, and 307 ps once routed. An aim of 70 ps
# gives 246 ps by estimate. The routed clock pins then came to 47.6 ps at TT for an aim of
# 60, and to 49.6 ps for 70 (47.1 ps in sign-off). The leaves' fanout is bound by that aim
# (LPN-0154), so 80 ps takes the tree from 586 leaves to 412 and its estimate 23 ps earlier,
# and leaves the pins under the limit of 60 ps at TT.
SLICE_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 25 -max_slew 80
SLICE_ORFS_ROUTE = $(call slice_orfs,flow/slice/route.mk) \
  PRE_CTS_TCL=$(CURDIR)/tools/hooks/slice_pre_cts.tcl \
  POST_CTS_TCL=$(CURDIR)/tools/hooks/slice_post_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/hooks/slice_pre_global_route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/hooks/slice_post_global_route.tcl \
  CTS_ARGS="$(SLICE_CTS_ARGS)" SLICE_CLOCK_REPORT=$(SLICE_REPORTS)/4_clock.rpt

slice-cts: slice-place
	$(call stage,slice-cts,$(SLICE_STAMPS)/cts,$(SLICE_STAMPS)/place flow/slice/route.mk tools/hooks/slice_pre_cts.tcl tools/hooks/slice_post_cts.tcl flow/slice/cts_prepare.tcl flow/slice/cts_repair.tcl flow/slice/port_buffers.tcl flow/slice/scan_enable_tree.tcl flow/slice/report_clock.tcl $(SLICE_SDC),$(LAYOUT_VERSION) $(SLICE_CTS_ARGS),$(SLICE_RESULTS)/4_cts.odb, \
	  $(SLICE_ORFS_ROUTE) do-cts)

slice-grt: slice-cts
	$(call stage,slice-grt,$(SLICE_STAMPS)/grt,$(SLICE_STAMPS)/cts flow/slice/route.mk tools/hooks/slice_pre_global_route.tcl tools/hooks/slice_post_global_route.tcl flow/slice/fastroute.tcl flow/slice/grt_finish.tcl,$(LAYOUT_VERSION),$(SLICE_RESULTS)/5_1_grt.odb, \
	  $(SLICE_ORFS_ROUTE) do-5_1_grt)

slice-route: slice-grt
	$(call stage,slice-route,$(SLICE_STAMPS)/route,$(SLICE_STAMPS)/grt flow/slice/route.mk,$(LAYOUT_VERSION),$(SLICE_RESULTS)/5_route.odb, \
	  $(SLICE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The last violations are repaired on the routed database before the fill step (slice_eco.tcl,
# which writes 6_1_fill.odb); the stock finish then writes the final database, DEF, netlist
# and SPEF, and the GDS merge streams them with the cells' layouts.
slice-eco: slice-route
	$(call stage,slice-eco,$(SLICE_STAMPS)/eco,$(SLICE_STAMPS)/route flow/slice/route.mk tools/hooks/slice_eco.tcl flow/slice/report_routed.tcl flow/slice/slvt_recover.tcl,$(LAYOUT_VERSION),$(SLICE_RESULTS)/6_1_fill.odb, \
	  $(SLICE_ORFS_ROUTE) POST_DENSITY_FILL_TCL=$(CURDIR)/tools/hooks/slice_eco.tcl SLICE_ROUTED_REPORT_TCL=flow/slice/report_routed.tcl \
	    SLICE_SLVT_RECOVER_TCL=flow/slice/slvt_recover.tcl do-6_1_fill do-6_1_fill.sdc)

slice-final: slice-eco
	$(call stage,slice-final,$(SLICE_STAMPS)/final,$(SLICE_STAMPS)/eco flow/slice/route.mk,$(LAYOUT_VERSION),$(SLICE_WORK)/final.gds, \
	  $(SLICE_ORFS_ROUTE) do-6_final.sdc do-6_report do-gds && \
	  cp $(SLICE_RESULTS)/6_final.def $(SLICE_WORK)/final.def && \
	  cp $(SLICE_RESULTS)/6_final.v $(SLICE_WORK)/final.v && \
	  cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v && \
	  cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds && \
	  python3 flow/check_macro_vias.py $(SLICE_WORK)/final.def --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	    --lef $(ASAP7)/lef/fakeram7_128x64.lef --lef $(ASAP7)/lef/fakeram_256x128.lef)

slice-gds: slice-final

# views of the routed slice for the top, from the final database and its extracted SPEF
SLICE_ROUTED_VIEWS = $(SLICE_WORK)/views

slice-views: slice-final
	$(call stage,slice-views,$(SLICE_STAMPS)/views,$(SLICE_STAMPS)/final flow/slice/abstract.tcl flow/slice/report_clock.tcl $(SLICE_SDC),$(LAYOUT_VERSION),$(SLICE_ROUTED_VIEWS)/fxagg_slice_fast.lib, \
	  mkdir -p $(SLICE_ROUTED_VIEWS) && \
	  $(call slice_view,slow,SS,$(SLICE_ROUTED_VIEWS),$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,views,LEF_OUT=$(SLICE_ROUTED_VIEWS)/fxagg_slice.lef) && \
	  $(call slice_view,typical,TT,$(SLICE_ROUTED_VIEWS),$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,views) && \
	  $(call slice_view,fast,FF,$(SLICE_ROUTED_VIEWS),$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,views) && \
	  cat $(SLICE_ROUTED_VIEWS)/clock_*.rpt)

# full sign-off of the final layout, every mode at both corners
SLICE_SIGNOFF_JOBS = 4
SLICE_SIGNOFF_FLAGS ?=
SLICE_SIGNOFF_INPUTS = signoff/fxagg_slice.toml signoff/fxagg_slice.limits.toml signoff/pending designs/fxagg_slice.json \
  flow/constraints/fxagg_slice_*.sdc $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.svh tests/cases/*.hex)) \
  $(SLICE_WORK)/final.def $(SLICE_WORK)/final.gds $(SLICE_WORK)/synth.v

slice-signoff: slice-final
	$(call stage,slice-signoff,$(SLICE_STAMPS)/signoff,$(SLICE_SIGNOFF_INPUTS),$(SLICE_SIGNOFF_JOBS) $(SLICE_SIGNOFF_FLAGS),$(abspath $(BUILD))/signoff/fxagg_slice/report.json, \
	  signoff run signoff/fxagg_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SLICE_SIGNOFF_FLAGS) --out $(abspath $(BUILD))/signoff/fxagg_slice)

# picture of the routed slice
slice-picture: slice-final
	PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SYNTH_LEFS)" PICTURE_DEF=$(SLICE_WORK)/final.def \
	  PICTURE_OUT=doc/images/slice_route.png PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl
