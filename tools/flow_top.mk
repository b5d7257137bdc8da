BUILD ?= build
TOP_BUILD ?= $(BUILD)/fxagg
TOP_CORES ?= 4
TOP_CONFIG := $(CURDIR)/flow/top/config.mk
TOP_SDC ?= flow/constraints/fxagg_func.sdc
FXAGG_SLICE_VIEWS ?= $(abspath $(BUILD))/fxagg_slice
export FXAGG_SLICE_VIEWS

TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/fxagg/base
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIBS := $(TOP_PLATFORM)/lib/NLDM

# Each stage keeps a digest of its inputs and runs again only when that digest changes.
# The digest file is rewritten only when its text differs, so make sees a content change
# as a newer file and nothing else. The new text goes to a file named by the shell's process,
# because CI's lanes read the same digests at the same time.
define top_digest
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis: the top's RTL only, the slice as a black box from its Liberty
TOP_RTL := rtl/fxagg_pkg.sv $(filter-out rtl/fxagg_pkg.sv rtl/models/% rtl/slice/% rtl/mem/%,$(sort $(shell find rtl -name '*.sv')))
TOP_SYNTH_LIBS := $(filter-out %_FAKE.lib,$(sort $(wildcard $(TOP_LIBS)/asap7sc7p5t_*_RVT_SS_nldm_*.lib*)) \
                  $(sort $(wildcard $(TOP_LIBS)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*))) \
                  $(FXAGG_SLICE_VIEWS)/fxagg_slice_slow.lib
# Synthesis aims 50 ps inside the sign-off uncertainty, because the top's wires between the
# slices are longer than its estimate of the layout allows for.
TOP_SYNTH_MARGIN ?= 75

TOP_SYNTH_ENV := \
  RESULTS_DIR=$(abspath $(TOP_BUILD))/synth \
  REPORTS_DIR=$(abspath $(TOP_BUILD))/synth \
  NUM_CORES=$(TOP_CORES) \
  DESIGN_NAME=fxagg \
  SYNTH_RTL_FILES="$(TOP_RTL)" \
  SYNTH_LIB_FILES="$(TOP_SYNTH_LIBS)" \
  TECH_LEF=$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  ADDITIONAL_LEFS="$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef" \
  SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_R H" \
  TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_R L" \
  MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_R A Y" \
  SIGNOFF_SDC_DIR=/opt/signoff \
  SDC_FILE=$(TOP_SDC) \
  SYNTH_SETUP_UNCERTAINTY=$(TOP_SYNTH_MARGIN) \
  SYNTH_MARGIN_CLOCK=clk \
  SYNTH_KEEP_MODULES=fxagg_normalizer

$(TOP_BUILD)/synth.inputs: FORCE
	$(call top_digest,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_SYNTH_LIBS) $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef,$(TOP_SYNTH_ENV))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	mkdir -p $(TOP_BUILD)/synth
	env $(TOP_SYNTH_ENV) gatesyn tools/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	cp $(TOP_BUILD)/synth/1_2_yosys.v $@

# floorplan, pins and grid, then placement, by the stock flow with the place-and-route tool
TOP_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD))/synth.v SDC_FILE=$(abspath $(TOP_SDC)) \
  POST_FLOORPLAN_TCL=$(CURDIR)/tools/hooks/post_floorplan.tcl \
  POST_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/tools/hooks/post_global_place_skip_io.tcl \
  POST_DETAIL_PLACE_TCL=$(CURDIR)/tools/hooks/post_detail_place.tcl

TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_CONFIG) \
  flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/keepouts.tcl \
  flow/top/post_pdn.tcl flow/top/boundary.tcl flow/top/boundary_registers.tcl flow/top/site_map.tcl flow/top/regions.tcl \
  flow/top/scan_swap.tcl flow/top/clock_nets.tcl tools/hooks/post_floorplan.tcl flow/top/wire_rc.tcl \
  $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef $(FXAGG_SLICE_VIEWS)/fxagg_slice_slow.lib

$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v FORCE
	$(call top_digest,$(TOP_FLOORPLAN_INPUTS),$(TOP_CORES))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS_MAKE) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/fxagg_bumps.toml $(TOP_BUILD)/bumps.toml
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.odb FORCE
	$(call top_digest,$(TOP_BUILD)/floorplan.odb $(TOP_CONFIG) tools/hooks/post_detail_place.tcl tools/hooks/post_global_place_skip_io.tcl flow/top/scan_stitch.tcl flow/top/place_repair.tcl flow/report_place.tcl,$(TOP_CORES))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.inputs
	cp $(TOP_BUILD)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS_MAKE) do-place
	cp $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_ORFS)/reports/asap7/fxagg/base/3_place_timing.rpt $(TOP_BUILD)/place_timing.rpt

# clock tree, routing and GDS on the stock flow's stages, from the placed database, at both
# corners; the GDS merge takes the slice's own GDS
TOP_ROUTE_CONFIG := $(CURDIR)/flow/top/route.mk
SLICE_GDS ?= $(abspath $(BUILD))/fxagg_slice/final.gds
TOP_ROUTE_CORES ?= 4
# From the tree on, repair may spend area on setup: a routed run's repair stopped at a 13% miss
# as out of reach, at 1% of the period for 1.1% of area (RSZ-9933), and left 450 ends missing;
# at a price of 20 the same repair left 12 on the routed parasitics. The top's cells are a
# small part of its area.
TOP_AREA_PER_PERIOD ?= 20
TOP_ORFS_ROUTE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROUTE_CONFIG) WORK_HOME=$(TOP_ORFS) FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_ROUTE_CORES) \
  TOP_AREA_PER_PERIOD=$(TOP_AREA_PER_PERIOD) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD))/synth.v SDC_FILE=$(abspath $(TOP_SDC)) \
  PRE_CTS_TCL=$(CURDIR)/tools/hooks/top_pre_cts.tcl \
  POST_CTS_TCL=$(CURDIR)/tools/hooks/top_post_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/hooks/top_pre_global_route.tcl \
  ADDITIONAL_GDS=$(SLICE_GDS)

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/placed.odb FORCE
	$(call top_digest,$(TOP_BUILD)/placed.odb $(TOP_ROUTE_CONFIG) flow/top/cts_repair.tcl flow/top/port_hold_margin.tcl flow/top/clock_tree.tcl flow/top/clock_procs.tcl flow/top/clock_balance.tcl tools/hooks/top_pre_cts.tcl tools/hooks/top_post_cts.tcl $(FXAGG_SLICE_VIEWS)/fxagg_slice_fast.lib $(FXAGG_SLICE_VIEWS)/clock_slow.rpt,$(TOP_ROUTE_CORES) $(TOP_AREA_PER_PERIOD))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS_ROUTE) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/cts.odb FORCE
	$(call top_digest,$(TOP_BUILD)/cts.odb flow/top/fastroute.tcl tools/hooks/top_pre_global_route.tcl,$(TOP_ROUTE_CORES))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.inputs
	cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS_ROUTE) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/grt.odb FORCE
	$(call top_digest,$(TOP_BUILD)/grt.odb,$(TOP_ROUTE_CORES))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	cp $(TOP_BUILD)/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# The last misses are repaired on the routed database in the fill step (top_eco.tcl, which
# writes 6_1_fill.odb); the stock finish then writes the final database, DEF, netlist and SPEF,
# and the GDS merge streams them with the cells' and the slice's layouts.
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route.odb FORCE
	$(call top_digest,$(TOP_BUILD)/route.odb $(TOP_ROUTE_CONFIG) tools/hooks/top_eco.tcl flow/top/report_routed.tcl flow/top/port_hold_margin.tcl flow/top/clock_procs.tcl flow/top/clock_rebalance.tcl flow/top/case_limits.tcl $(FXAGG_SLICE_VIEWS)/clock_slow.rpt $(FXAGG_SLICE_VIEWS)/clock_fast.rpt $(TOP_SDC),$(TOP_ROUTE_CORES) $(TOP_AREA_PER_PERIOD) $(TOP_SLICE_HOLD_MARGIN) $(TOP_ECO_WIRE_SLEW) $(TOP_ECO_WIRE_SPAN) $(TOP_OUTPUT_HOLD_LAUNCH) $(TOP_OUTPUT_HOLD_WEST))

# The sign-off's extraction lumps a long wire's coupling at its far end, so it reads the trunk
# to the slices' clock pins and the nets that cross a slice slower than the router does: on
# run L, hold into slice pins up to 29.4 ps worse at FF, and slews up to 1.88 times the
# router's. The repair takes 30 ps more hold at the slice pins, and nets that cross a slice
# (199.8 um tall; every such net of run L spanned 206 to 221 um) and whose loads the router
# reads over 320 / 1.88 = 170 ps are spaced wider. Flat timing read the book outputs' launch
# clocks 23.7 ps earlier than the routed top's own session.
TOP_SLICE_HOLD_MARGIN ?= 30
TOP_ECO_WIRE_SLEW ?= 170
TOP_ECO_WIRE_SPAN ?= 190
TOP_OUTPUT_HOLD_LAUNCH ?= 24
# Run U's flat timing read fil_ready's hold at -3.4 ps after this repair had held the west outputs
# (lad_ready, fil_ready and the core scan outputs) 8 ps past their margin: they take 6 ps more.
TOP_OUTPUT_HOLD_WEST ?= 6

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	cp $(TOP_BUILD)/route.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS_ROUTE) POST_DENSITY_FILL_TCL=$(CURDIR)/tools/hooks/top_eco.tcl \
	  TOP_ROUTED_REPORT_TCL=$(CURDIR)/flow/top/report_routed.tcl \
	  TOP_SLICE_HOLD_MARGIN=$(TOP_SLICE_HOLD_MARGIN) TOP_ECO_WIRE_SLEW=$(TOP_ECO_WIRE_SLEW) TOP_ECO_WIRE_SPAN=$(TOP_ECO_WIRE_SPAN) \
	  TOP_OUTPUT_HOLD_ALL_REGISTERS=1 TOP_OUTPUT_HOLD_LAUNCH=$(TOP_OUTPUT_HOLD_LAUNCH) TOP_OUTPUT_HOLD_WEST=$(TOP_OUTPUT_HOLD_WEST) \
	  do-6_1_fill do-6_1_fill.sdc
	cp $(TOP_RESULTS)/6_1_fill.odb $@

# A second ECO reads OpenROAD's extraction of the repaired layout, the extractor and rules that the
# sign-off runs, since the router's own extraction reads the top's long nets faster: run U's first
# ECO ended at setup -34.3 ps and hold +2.3 ps, where the sign-off read -54.9 ps and -1.2 ps.
# flow/top/rc_extract.tcl extracts a DEF of the first ECO's database; the second ECO
# (top_signoff_eco.tcl) times and repairs on that file in a flow variant of its own, whose final
# database, netlist, SPEF and GDS are the top's results. The margins are small, since only the
# edits' own nets are priced by the router's extraction. The correlation margins of the first
# ECO (TOP_PORT_HOLD_MARGIN, TOP_SLICE_HOLD_MARGIN) are cut to the same few ps, and the slew limit
# is the library's 320 ps less 20.
TOP_ECO_VARIANT := signoff_eco
TOP_FINAL_RESULTS := $(TOP_ORFS)/results/asap7/fxagg/$(TOP_ECO_VARIANT)
TOP_FINAL_LOGS := $(TOP_ORFS)/logs/asap7/fxagg/$(TOP_ECO_VARIANT)
TOP_ORFS_FINAL := $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(TOP_ECO_VARIANT),$(TOP_ORFS_ROUTE))
TOP_SIGNOFF_ECO_SETUP_MARGIN ?= 5
TOP_SIGNOFF_ECO_HOLD_MARGIN ?= 5
TOP_SIGNOFF_ECO_PORT_MARGIN ?= 5
TOP_SIGNOFF_ECO_MAX_SLEW ?= 300
# The outputs are held to the SDC alone here, as the sign-off reads them: their margin against
# the mean of all registers for flat timing is the first ECO's (TOP_OUTPUT_HOLD_WEST). Held to
# that mean on OpenROAD's extraction, which reads it 7.7 ps further, fil_ready took 30 ps more
# delay at FF and its setup at SS went from +44.8 ps to -23.7 ps. The top's own cells are few,
# so the repair may spend more area on setup (TOP_SIGNOFF_ECO_AREA_PER_PERIOD).
TOP_SIGNOFF_ECO_AREA_PER_PERIOD ?= 60
include $(CURDIR)/flow/top/skew.mk
TOP_RC_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef \
  $(TOP_PLATFORM)/lef/fakeram7_128x64.lef $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef

# one round: the DEF of the database $(1), its extraction by OpenROAD, and the repair, which writes
# round $(2)'s database and keeps its log
define top_signoff_eco_round
	TOP_DB=$(abspath $(1)) TOP_DEF=$(abspath $(TOP_BUILD))/signoff_eco_$(2).def \
	  laypnr -exit -no_init flow/top/write_def.tcl > $(TOP_BUILD)/signoff_eco_$(2)_def.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/signoff_eco_$(2)_def.log; exit 1; }
	RC_LEFS="$(TOP_RC_LEFS)" RC_DEF=$(TOP_BUILD)/signoff_eco_$(2).def RC_SETRC=$(TOP_PLATFORM)/setRC.tcl \
	RC_RULES=$(TOP_PLATFORM)/rcx_patterns.rules RC_SPEF=$(TOP_BUILD)/signoff_eco_$(2).spef \
	  openroad -exit -no_init flow/top/rc_extract.tcl > $(TOP_BUILD)/signoff_eco_$(2)_rc.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/signoff_eco_$(2)_rc.log; exit 1; }
	cp $(1) $(TOP_FINAL_RESULTS)/5_route.odb
	rm -f $(TOP_FINAL_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_FINAL) POST_DENSITY_FILL_TCL=$(CURDIR)/tools/hooks/top_signoff_eco.tcl \
	  TOP_ROUTED_REPORT_TCL=$(CURDIR)/flow/top/report_routed.tcl TOP_RC_SPEF=$(abspath $(TOP_BUILD))/signoff_eco_$(2).spef \
	  TOP_SIGNOFF_ECO_SETUP_MARGIN=$(TOP_SIGNOFF_ECO_SETUP_MARGIN) TOP_SIGNOFF_ECO_HOLD_MARGIN=$(TOP_SIGNOFF_ECO_HOLD_MARGIN) \
	  TOP_SIGNOFF_ECO_MAX_SLEW=$(TOP_SIGNOFF_ECO_MAX_SLEW) TOP_PORT_HOLD_MARGIN=$(TOP_SIGNOFF_ECO_PORT_MARGIN) \
	  TOP_SLICE_HOLD_MARGIN=$(TOP_SIGNOFF_ECO_PORT_MARGIN) TOP_SIGNOFF_ECO_AREA_PER_PERIOD=$(TOP_SIGNOFF_ECO_AREA_PER_PERIOD) \
	  $(TOP_SKEW_SETTINGS) \
	  do-6_1_fill
	cp $(TOP_FINAL_LOGS)/6_1_fill.log $(TOP_BUILD)/signoff_eco_$(2).log
	cp $(TOP_FINAL_RESULTS)/6_1_fill.odb $(TOP_BUILD)/signoff_eco_$(2).odb
endef

$(TOP_BUILD)/signoff_eco.inputs: $(TOP_BUILD)/eco.odb FORCE
	$(call top_digest,$(TOP_BUILD)/eco.odb flow/top/write_def.tcl flow/top/rc_extract.tcl $(TOP_RC_LEFS) $(TOP_ROUTE_CONFIG) tools/hooks/top_signoff_eco.tcl flow/top/report_routed.tcl flow/top/port_hold_margin.tcl flow/top/clock_procs.tcl flow/top/skew.mk flow/top/useful_skew.tcl flow/top/edge_cells.tcl $(FXAGG_SLICE_VIEWS)/clock_slow.rpt $(FXAGG_SLICE_VIEWS)/clock_fast.rpt $(TOP_SDC),$(TOP_ROUTE_CORES) $(TOP_SIGNOFF_ECO_AREA_PER_PERIOD) $(TOP_SIGNOFF_ECO_SETUP_MARGIN) $(TOP_SIGNOFF_ECO_HOLD_MARGIN) $(TOP_SIGNOFF_ECO_PORT_MARGIN) $(TOP_SIGNOFF_ECO_MAX_SLEW) $(TOP_SKEW_SETTINGS))

# two rounds, each on a fresh extraction of the last; the last round's log stays as the
# variant's 6_1_fill.log, which the route check reads
$(TOP_BUILD)/signoff_eco.odb: $(TOP_BUILD)/signoff_eco.inputs
	mkdir -p $(TOP_FINAL_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_FINAL_RESULTS)/5_route.sdc
	$(call top_signoff_eco_round,$(TOP_BUILD)/eco.odb,1)
	$(call top_signoff_eco_round,$(TOP_BUILD)/signoff_eco_1.odb,2)
	$(TOP_ORFS_FINAL) do-6_1_fill.sdc
	cp $(TOP_BUILD)/signoff_eco_2.odb $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/signoff_eco.odb $(SLICE_GDS)
	cp $(TOP_BUILD)/signoff_eco.odb $(TOP_FINAL_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_FINAL) do-6_final.sdc do-6_report do-gds
	cp $(TOP_FINAL_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_FINAL_RESULTS)/6_final.gds $@

.PHONY: top-cts top-grt top-route top-eco top-signoff-eco top-final
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-signoff-eco: $(TOP_BUILD)/signoff_eco.odb
top-final: $(TOP_BUILD)/final.gds

# flat timing of both levels' final netlists with each slice copy's parasitics, every mode at
# both corners, each in a session of its own, with the clock's insertion and the skew across
# slices (DR9), then the slack, insertion and skew against their limits
FLAT_SLICE_WORK = $(abspath $(BUILD))/fxagg_slice
flat_libs = $(filter-out %_FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(TOP_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))) \
  $(TOP_LIBS)/fakeram_256x128.lib $(TOP_LIBS)/fakeram7_128x64.lib

.PHONY: top-flat
top-flat: $(TOP_BUILD)/final.gds
	for mode in func shift bist; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(call flat_libs,SS)"; else libs="$(call flat_libs,FF)"; fi; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(abspath $(TOP_BUILD))/flat/$$mode.$$corner FLAT_LIBS="$$libs" \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE_WORK)/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_WORK)/results/asap7/fxagg_slice/base/6_final.spef \
	    FLAT_TOP_NETLIST=$(abspath $(TOP_BUILD))/final.v FLAT_TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
	    FLAT_SDC=flow/constraints/fxagg_$$mode.sdc \
	      laypnr -exit -no_init -threads $(TOP_CORES) flow/flat_timing.tcl > $(TOP_BUILD)/flat_$$mode.$$corner.log 2>&1 \
	      || { tail -5 $(TOP_BUILD)/flat_$$mode.$$corner.log; exit 1; }; \
	    grep '^flat' $(TOP_BUILD)/flat_$$mode.$$corner.log; \
	  done; \
	done
	$(PYTHON) flow/check_flat.py $(TOP_BUILD)/flat

.PHONY: top-synth top-floorplan top-place top-early FORCE
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/fxagg.toml --early $(TOP_BUILD)/placed.def -D top=$(TOP_BUILD) \
	  -D slice_views=$(FXAGG_SLICE_VIEWS) --out $(TOP_BUILD)/early

# static drop of the top's grid from the bumps, at estimated loads
TOP_TYPICAL_LIBS := $(filter-out %_FAKE.lib,$(sort $(wildcard $(TOP_LIBS)/asap7sc7p5t_*_RVT_TT_nldm_*.lib*)) \
                    $(sort $(wildcard $(TOP_LIBS)/asap7sc7p5t_*_LVT_TT_nldm_*.lib*))) \
                    $(FXAGG_SLICE_VIEWS)/fxagg_slice_typical.lib

TOP_GRID_DB ?= $(TOP_BUILD)/placed.odb
TOP_GRID_BUMPS ?= $(TOP_BUILD)/bumps.toml
TOP_GRID_ENV = GRID_LIBS="$(TOP_TYPICAL_LIBS)" GRID_DB=$(abspath $(TOP_GRID_DB)) GRID_SDC=$(TOP_SDC) \
  GRID_BUMPS=$(abspath $(TOP_GRID_BUMPS)) GRID_RC=$(TOP_PLATFORM)/setRC.tcl

.PHONY: top-grid
top-grid: $(TOP_GRID_DB)
	$(TOP_GRID_ENV) GRID_OUT=$(abspath $(TOP_BUILD))/grid \
	  laypnr -exit -no_init -threads $(TOP_CORES) flow/top/grid_drop.tcl > $(TOP_BUILD)/grid.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/grid.log; exit 1; }
	grep '^grid:' $(TOP_BUILD)/grid.log

# the top's own cells' power at the workload's activity, as a sign-off run counted it
TOP_ACTIVITY ?= $(BUILD)/signoff/fxagg/activity/activity.tcl
TOP_POWER_OUT ?= $(TOP_BUILD)/power

.PHONY: top-power
top-power: $(TOP_GRID_DB)
	mkdir -p $(TOP_POWER_OUT)
	test -s $(TOP_ACTIVITY) || { echo "no activity $(TOP_ACTIVITY)"; exit 1; }
	POWER_LIBS="$(TOP_TYPICAL_LIBS)" POWER_DB=$(abspath $(TOP_GRID_DB)) POWER_SDC=$(TOP_SDC) \
	POWER_ACTIVITY=$(abspath $(TOP_ACTIVITY)) POWER_TABLE=$(abspath $(TOP_POWER_OUT))/instances.tsv \
	PLATFORM_DIR=$(TOP_PLATFORM) \
	  laypnr -exit -no_init -threads $(TOP_CORES) flow/top/top_power.tcl > $(TOP_POWER_OUT)/power.log 2>&1 \
	  || { tail -20 $(TOP_POWER_OUT)/power.log; exit 1; }
	grep '^power:' $(TOP_POWER_OUT)/power.log

# the same solve with measured loads times IR_SCALE: each slice at its sign-off power and the
# top's cells from a sign-off power table (the Makefile sets the inputs)
.PHONY: top-grid-budget
top-grid-budget: $(TOP_GRID_DB)
	mkdir -p $(IR_BUDGET_OUT)
	slice_mw=$$($(PYTHON) flow/ir_budget.py slice-power $(SLICE_SIGNOFF_RUN)) || { echo "$$slice_mw"; exit 1; }; \
	test -s $(TOP_POWER_TABLE) || { echo "no power table $(TOP_POWER_TABLE)"; exit 1; }; \
	$(TOP_GRID_ENV) GRID_OUT=$(abspath $(IR_BUDGET_OUT)) GRID_SCALE=$(IR_SCALE) \
	GRID_SLICE_MW=$$slice_mw GRID_TOP_POWER=$(abspath $(TOP_POWER_TABLE)) \
	  laypnr -exit -no_init -threads $(TOP_CORES) flow/top/grid_drop.tcl > $(IR_BUDGET_OUT)/grid.log 2>&1 \
	  || { tail -20 $(IR_BUDGET_OUT)/grid.log; exit 1; }
	grep '^grid:' $(IR_BUDGET_OUT)/grid.log

# The same budget in OpenROAD's drop solver, which the sign-off's drop check runs. On the same
# layout, resistances, loads and bumps, the two solvers part by two to five times (run L: 8.05 mV
# and 36.2 mV at the worst slice point), so the budget states both. OpenROAD can't read the
# router's database: it reads the final DEF and the LEFs.
TOP_GRID_DEF ?= $(TOP_BUILD)/final.def
IR_BUDGET_OPEN_OUT ?= $(IR_BUDGET_OUT)_openroad
TOP_GRID_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_128x64.lef \
                 $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef

.PHONY: top-grid-budget-openroad
top-grid-budget-openroad: $(TOP_GRID_DEF)
	mkdir -p $(IR_BUDGET_OPEN_OUT)
	slice_mw=$$($(PYTHON) flow/ir_budget.py slice-power $(SLICE_SIGNOFF_RUN)) || { echo "$$slice_mw"; exit 1; }; \
	test -s $(TOP_POWER_TABLE) || { echo "no power table $(TOP_POWER_TABLE)"; exit 1; }; \
	$(TOP_GRID_ENV) GRID_DEF=$(abspath $(TOP_GRID_DEF)) GRID_LEFS="$(TOP_GRID_LEFS)" \
	GRID_OUT=$(abspath $(IR_BUDGET_OPEN_OUT)) GRID_SCALE=$(IR_SCALE) \
	GRID_SLICE_MW=$$slice_mw GRID_TOP_POWER=$(abspath $(TOP_POWER_TABLE)) \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/top/grid_drop.tcl > $(IR_BUDGET_OPEN_OUT)/grid.log 2>&1 \
	  || { tail -20 $(IR_BUDGET_OPEN_OUT)/grid.log; exit 1; }
	grep '^grid:' $(IR_BUDGET_OPEN_OUT)/grid.log

# global route of the placed top, the middle channel's usage and a picture of the congestion
TOP_PICTURE_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef

.PHONY: top-congestion
top-congestion: $(TOP_BUILD)/placed.odb
	CONGESTION_DB=$(abspath $(TOP_BUILD))/placed.odb CONGESTION_OUT=$(abspath $(TOP_BUILD))/congestion \
	  laypnr -exit -no_init -threads $(TOP_CORES) flow/top/congestion.tcl > $(TOP_BUILD)/congestion.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/congestion.log; exit 1; }
	sed -n '/GRT-0096/,/^Total/p' $(TOP_BUILD)/congestion.log
	grep 'GRT-9010\|GRT-9011\|^channel:' $(TOP_BUILD)/congestion.log
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(abspath $(TOP_BUILD))/placed.def \
	PICTURE_OUT=$(abspath $(TOP_BUILD))/congestion/congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/top/congestion_picture.tcl > $(TOP_BUILD)/congestion_picture.log 2>&1
	test -s $(TOP_BUILD)/congestion/congestion.png
