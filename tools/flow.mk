FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
SIGNOFF_SDC_DIR ?= /opt/signoff
ASAP7 = $(FLOW_HOME)/platforms/asap7

.PHONY: slice-synth slice-floorplan slice-place slice-early slice-check slice-abstract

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
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  PRE_FLOORPLAN_TCL=$(CURDIR)/tools/hooks/pre_floorplan.tcl \
  POST_FLOORPLAN_TCL=$(CURDIR)/tools/hooks/post_floorplan.tcl \
  PRE_IO_PLACEMENT_TCL=$(CURDIR)/tools/hooks/pre_io_placement.tcl \
  POST_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/tools/hooks/post_global_place_skip_io.tcl \
  POST_DETAIL_PLACE_TCL=$(CURDIR)/tools/hooks/post_detail_place.tcl
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
SLICE_HOOKS = $(wildcard tools/hooks/*.tcl)

slice-floorplan: slice-synth
	$(call stage,slice-floorplan,$(SLICE_STAMPS)/floorplan,$(SLICE_RESULTS)/1_2_yosys.v $(SLICE_SDC) flow/slice/config.mk flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/slice/scan_swap.tcl $(SLICE_HOOKS),$(LAYOUT_VERSION) $(LAYOUT_DONT_USE) $(FLOW_THREADS),$(SLICE_RESULTS)/2_floorplan.odb, \
	  $(SLICE_ORFS) do-1_synth do-floorplan)

slice-place: slice-floorplan
	$(call stage,slice-place,$(SLICE_STAMPS)/place,$(SLICE_STAMPS)/floorplan flow/slice/pins.tcl flow/slice/scan_stitch.tcl flow/place_repair.tcl flow/report_place.tcl,$(LAYOUT_VERSION),$(SLICE_RESULTS)/3_place.def, \
	  $(SLICE_ORFS) do-place)

slice-early: slice-place
	signoff run signoff/fxagg_slice.toml -j $(FLOW_THREADS) --early $(SLICE_RESULTS)/3_place.def --out $(abspath $(BUILD))/signoff/fxagg_slice.early

slice-check: slice-place
	python3 flow/check_floorplan.py slice $(SLICE_RESULTS)/3_place.def --config flow/slice/config.mk

# abstract of the placed slice for the top: LEF, and a timing view per corner, each corner in a
# session of its own so that the fast view keeps the fast clock-to-output
SLICE_VIEWS = $(abspath $(BUILD))/fxagg_slice
corner_libs = $(foreach vt,$(SYNTH_VT), \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SYNTH_MACRO_LIBS)
SLICE_ABSTRACT = PLACED_DB=$(SLICE_RESULTS)/3_place.odb PLATFORM_DIR=$(ASAP7) \
  laypnr -exit -no_init -threads $(FLOW_THREADS) flow/slice/abstract.tcl

slice-abstract: slice-place
	$(call stage,slice-abstract,$(SLICE_STAMPS)/abstract,$(SLICE_STAMPS)/place flow/slice/abstract.tcl $(SLICE_SDC),$(LAYOUT_VERSION),$(SLICE_VIEWS)/fxagg_slice_fast.lib, \
	  CORNER_NAME=slow CORNER_LIBS="$(call corner_libs,SS)" LIB_OUT=$(SLICE_VIEWS)/fxagg_slice_slow.lib LEF_OUT=$(SLICE_VIEWS)/fxagg_slice.lef \
	    $(SLICE_ABSTRACT) > $(SLICE_LOGS)/abstract_slow.log 2>&1 && \
	  CORNER_NAME=typical CORNER_LIBS="$(call corner_libs,TT)" LIB_OUT=$(SLICE_VIEWS)/fxagg_slice_typical.lib \
	    $(SLICE_ABSTRACT) > $(SLICE_LOGS)/abstract_typical.log 2>&1 && \
	  CORNER_NAME=fast CORNER_LIBS="$(call corner_libs,FF)" LIB_OUT=$(SLICE_VIEWS)/fxagg_slice_fast.lib \
	    $(SLICE_ABSTRACT) > $(SLICE_LOGS)/abstract_fast.log 2>&1)
