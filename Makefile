BUILD ?= build
PYTHON ?= python3

.PHONY: all test ci bench bench-slice bench-top mutants mutants-slice mutants-top model cases model-test \
  flow-ci slice-slack slice-legal slice-layout slice-route-check top-check top-slack top-legal top-layout \
  top-route-check pictures

all: test

-include tools/flow.mk
-include tools/flow_top.mk
-include tools/gatesim.mk
-include tools/eqcheck.mk
-include tools/handoff.mk
-include tools/bench.mk

# function, at both levels; the slice is tested where it stands in the top's bench, and the
# bridge's status crossing alone
bench: bench-slice bench-top bench-crossing

bench-slice:
	signoff run signoff/fxagg_slice.toml --only lock,design,bench --out $(BUILD)/signoff/fxagg_slice.bench

bench-top:
	signoff run signoff/fxagg.toml --only lock,design,bench --out $(BUILD)/signoff/fxagg.bench

mutants: mutants-slice mutants-top

mutants-slice:
	signoff run signoff/fxagg_slice.toml -j 4 --only lock,mutants --out $(BUILD)/signoff/fxagg_slice.mutants

mutants-top:
	signoff run signoff/fxagg.toml -j 4 --only lock,mutants --out $(BUILD)/signoff/fxagg.mutants

# line and branch coverage of all runs, at both levels
.PHONY: coverage coverage-slice coverage-top

coverage: coverage-slice coverage-top

coverage-slice:
	signoff run signoff/fxagg_slice.toml -j 4 --only lock,coverage --out $(BUILD)/signoff/fxagg_slice.coverage

coverage-top:
	signoff run signoff/fxagg.toml -j 4 --only lock,coverage --out $(BUILD)/signoff/fxagg.coverage

# reference model and its cases
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# murphi models of the credit buffer, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi

# layout at full size, with its own checks
slice-slack: slice-place
	$(PYTHON) flow/check_slack.py fxagg_slice place $(SLICE_REPORTS)/3_place_timing.rpt

top-check: top-place
	$(PYTHON) flow/check_floorplan.py top $(TOP_BUILD)/placed.def --config flow/top/config.mk \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef

top-slack: top-place
	$(PYTHON) flow/check_slack.py fxagg place $(TOP_BUILD)/place_timing.rpt

# legal macros and a connected grid on each placed level
slice-legal: slice-place
	signoff run signoff/fxagg_slice.toml --only macros,grid -D layout=$(SLICE_RESULTS)/3_place.def --out $(BUILD)/signoff/fxagg_slice.placed

top-legal: top-place
	signoff run signoff/fxagg.toml --only macros,grid -D layout=$(abspath $(TOP_BUILD))/placed.def \
	  -D top=$(TOP_BUILD) -D slice_views=$(FXAGG_SLICE_VIEWS) --out $(BUILD)/signoff/fxagg.placed

# SLVT share, slice utilization and the top's channels, which sign-off does not judge
LAYOUT_LEFS = $(addprefix --lef ,$(PICTURE_LEFS))

slice-layout: slice-place
	$(PYTHON) flow/check_layout.py slvt,utilization $(SLICE_RESULTS)/3_place.def $(LAYOUT_LEFS)

top-layout: top-place
	$(PYTHON) flow/check_layout.py slvt,channels $(TOP_BUILD)/placed.def $(LAYOUT_LEFS) --lef $(FXAGG_SLICE_VIEWS)/fxagg_slice.lef

# router violations and opens, and the routed slack at both corners
slice-route-check: slice-final
	$(PYTHON) flow/check_route.py fxagg_slice $(SLICE_LOGS)/5_2_route.log $(SLICE_LOGS)/6_1_fill.log

TOP_LOGS = $(TOP_ORFS)/logs/asap7/fxagg/base
TOP_FINAL_LOGS = $(TOP_ORFS)/logs/asap7/fxagg/signoff_eco

top-route-check: top-final
	$(PYTHON) flow/check_route.py fxagg $(TOP_LOGS)/5_2_route.log $(TOP_FINAL_LOGS)/6_1_fill.log

test: model-test bench

# CI runs in lanes side by side. Each lane is a make of its own with one job at a time, because the
# stock flow's steps are not safe under a parallel make, and starts once the lanes whose results
# it reads have ended. The top is placed and routed on the routed slice's views, as in make
# signoff. Every lane gets the same thread counts, which the stages' digests include. The layout
# takes CI_THREADS and the function lane 4; the checks beside the routing run on one.
CI_THREADS ?= 3
CI_LANES ?= 6
CI_VARS = FLOW_THREADS=$(CI_THREADS) TOP_CORES=$(CI_THREADS) TOP_ROUTE_CORES=$(CI_THREADS) \
  FXAGG_SLICE_VIEWS=$(SLICE_ROUTED_VIEWS) SLICE_GDS=$(SLICE_WORK)/final.gds
CI_SLICE_NETLIST = EQCHECK_SLICE_DB=$(SLICE_RESULTS)/6_final.odb GATE_SLICE_NETLIST=$(SLICE_WORK)/final.v \
  EQCHECK_THREADS=1
CI_TOP_NETLIST = EQCHECK_TOP_DB=$(TOP_FINAL_RESULTS)/6_final.odb GATE_SLICE_NETLIST=$(SLICE_WORK)/final.v \
  GATE_TOP_NETLIST=$(abspath $(TOP_BUILD))/final.v

define ci_lane
	@start=$$(date +%s); $(MAKE) -j1 --no-print-directory $(CI_VARS) $(1); status=$$?; \
	echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
endef

.PHONY: ci-lanes ci-function ci-slice-place ci-slice-placed ci-slice-route ci-slice-netlist \
  ci-top-place ci-top-placed ci-top-route ci-top-netlist ci-gatesim-cells

ci:
	$(MAKE) --no-print-directory -k -j$(CI_LANES) --output-sync=recurse ci-lanes

ci-lanes: ci-function flow-ci ci-slice-netlist ci-top-netlist

flow-ci: ci-slice-placed ci-slice-route ci-top-placed ci-top-route

ci-function:
	$(call ci_lane,model-test bench mutants coverage)

ci-slice-place:
	$(call ci_lane,slice-place)

ci-slice-placed: ci-slice-place
	$(call ci_lane,slice-check slice-slack slice-legal slice-layout slice-early EARLY_JOBS=1)

ci-slice-route: ci-slice-place
	$(call ci_lane,slice-views slice-route-check)

ci-top-place: ci-slice-route
	$(call ci_lane,top-place)

ci-top-placed: ci-top-place
	$(call ci_lane,top-check top-slack top-legal top-layout top-early)

ci-top-route: ci-top-place
	$(call ci_lane,top-final top-route-check)

# equivalence and gate-level runs on the final netlists; the kit's cell models are copied once,
# before the two lanes that read them
ci-gatesim-cells:
	$(call ci_lane,$(GATESIM)/cells/stamp)

ci-slice-netlist: ci-slice-route ci-gatesim-cells
	$(call ci_lane,eqcheck-slice gatesim-reset-slice gatesim-scan-slice gatesim-bist-slice $(CI_SLICE_NETLIST))

ci-top-netlist: ci-top-route ci-gatesim-cells
	$(call ci_lane,eqcheck-top gatesim-reset-top gatesim-scan-top gatesim-bist-top $(CI_TOP_NETLIST))

# The sign-off build: both levels from the RTL to GDS, the sign-off command at each level in
# every mode and corner, and the project's own checks on the final netlists. The top is built
# again, in a folder of its own, on the routed slice's views.
SIGNOFF_TOP = $(BUILD)/fxagg_signoff
SIGNOFF_SLICE_VIEWS = $(BUILD)/fxagg_slice/views

TOP_SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-parts signoff-slice-build signoff-slice signoff-slice-checks signoff-top \
  signoff-top-build signoff-top-checks release release-slice release-top

# The parts run side by side, each of them serial (-j1, as the stock flow's stages must be): the
# slice's sign-off and its own checks, and the top's build and checks on the slice's views. Only
# the top's sign-off, whose levels and power checks read the slice's run, waits for it. With -k
# a failing own check stops no sign-off, and any failure is the build's status.
signoff:
	$(MAKE) -k -j4 --no-print-directory signoff-parts

signoff-parts: signoff-slice signoff-slice-checks signoff-top signoff-top-checks

signoff-slice-build:
	$(MAKE) -j1 --no-print-directory slice-views

signoff-slice: signoff-slice-build
	$(MAKE) -j1 --no-print-directory slice-signoff

signoff-slice-checks: signoff-slice-build
	$(PYTHON) flow/check_layout.py slvt $(SLICE_WORK)/final.def $(LAYOUT_LEFS)
	$(PYTHON) flow/check_wells.py $(SLICE_WORK)/final.gds
	$(MAKE) -j1 --no-print-directory eqcheck-slice EQCHECK_SLICE_DB=$(SLICE_RESULTS)/6_final.odb
	$(MAKE) -j1 --no-print-directory gatesim-reset-slice gatesim-scan-slice gatesim-bist-slice \
	  GATE_SLICE_NETLIST=$(abspath $(BUILD))/fxagg_slice/final.v

signoff-top-build: signoff-slice-build
	$(MAKE) -j1 --no-print-directory top-final TOP_BUILD=$(SIGNOFF_TOP) FXAGG_SLICE_VIEWS=$(abspath $(SIGNOFF_SLICE_VIEWS))
	tail -n +3 signoff/fxagg.bumps.toml | cmp - $(SIGNOFF_TOP)/bumps.toml \
	  || { echo "signoff/fxagg.bumps.toml differs from the floorplan's bumps: make top-bumps"; exit 1; }

signoff-top-checks: signoff-top-build
	$(MAKE) -j1 --no-print-directory eqcheck-top TOP_BUILD=$(SIGNOFF_TOP) FXAGG_SLICE_VIEWS=$(abspath $(SIGNOFF_SLICE_VIEWS)) \
	  EQCHECK_TOP_DB=$(abspath $(SIGNOFF_TOP))/orfs/results/asap7/fxagg/signoff_eco/6_final.odb
	$(MAKE) -j1 --no-print-directory gatesim-reset-top gatesim-scan-top gatesim-bist-top \
	  GATE_SLICE_NETLIST=$(abspath $(BUILD))/fxagg_slice/final.v GATE_TOP_NETLIST=$(abspath $(SIGNOFF_TOP))/final.v
	$(PYTHON) flow/check_layout.py slvt,channels $(SIGNOFF_TOP)/final.def $(LAYOUT_LEFS) --lef $(SIGNOFF_SLICE_VIEWS)/fxagg_slice.lef
	$(PYTHON) flow/check_wells.py $(SIGNOFF_TOP)/final.gds
	$(MAKE) -j1 --no-print-directory top-flat TOP_BUILD=$(SIGNOFF_TOP) FXAGG_SLICE_VIEWS=$(abspath $(SIGNOFF_SLICE_VIEWS))

signoff-top: signoff-slice signoff-top-build
	# the drop budget of both levels needs the sign-off's power table, so it runs after the
	# sign-off, whose verdict stays the recipe's status
	signoff run signoff/fxagg.toml -j $(TOP_SIGNOFF_JOBS) -D top=$(SIGNOFF_TOP) -D layout=$(SIGNOFF_TOP)/final.def \
	  -D slice_views=$(SIGNOFF_SLICE_VIEWS) --out $(BUILD)/signoff/fxagg; status=$$?; \
	for budget in ir-budget ir-budget-signoff-solver; do \
	  $(MAKE) -j1 --no-print-directory $$budget TOP_BUILD=$(SIGNOFF_TOP) FXAGG_SLICE_VIEWS=$(abspath $(SIGNOFF_SLICE_VIEWS)) \
	    TOP_GRID_DB=$(abspath $(SIGNOFF_TOP))/orfs/results/asap7/fxagg/signoff_eco/6_final.odb || status=1; \
	done; exit $$status

# the release bars at each level, on the layouts that make signoff built; each run lists what
# keeps the release open, and fails while anything does
RELEASE_JOBS ?= 4

release: release-slice release-top

release-slice:
	signoff run signoff/fxagg_slice.toml --release -j $(RELEASE_JOBS) --out $(BUILD)/signoff/release_fxagg_slice

release-top:
	signoff run signoff/fxagg.toml --release -j $(RELEASE_JOBS) -D top=$(SIGNOFF_TOP) -D layout=$(SIGNOFF_TOP)/final.def \
	  -D slice_views=$(SIGNOFF_SLICE_VIEWS) --out $(BUILD)/signoff/release_fxagg

# static drop of both levels at IR_SCALE times the workload's peak power, against IR_LIMIT_PCT of
# the supply: the top's grid solved at the scaled loads, plus the slice's own sign-off drop scaled
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 3
SLICE_SIGNOFF_RUN ?= $(BUILD)/signoff/fxagg_slice
TOP_POWER_TABLE ?= $(BUILD)/signoff/fxagg/power/instances.tsv
IR_BUDGET_OUT ?= $(BUILD)/ir_budget

.PHONY: ir-budget
ir-budget: top-grid-budget
	$(PYTHON) flow/ir_budget.py check $(SLICE_SIGNOFF_RUN) $(IR_BUDGET_OUT)/grid.log --scale $(IR_SCALE) \
	  --limit-pct $(IR_LIMIT_PCT)

# the same budget in the sign-off's drop solver (tools/README.rst)
.PHONY: ir-budget-signoff-solver
ir-budget-signoff-solver: top-grid-budget-openroad
	$(PYTHON) flow/ir_budget.py check $(SLICE_SIGNOFF_RUN) $(IR_BUDGET_OPEN_OUT)/grid.log --scale $(IR_SCALE) \
	  --limit-pct $(IR_LIMIT_PCT)

# drop maps in doc/images, drawn from the voltage tables of both levels' sign-off runs
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/fxagg

.PHONY: drop-maps
drop-maps:
	for net in VDD VSS; do supply=$$( [ $$net = VDD ] && echo 0.7 || echo 0 ); \
	  $(PYTHON) flow/drop_map.py $(SLICE_SIGNOFF_RUN)/ir/$$net.voltage.csv doc/images/slice_drop_$$net.png \
	    --net $$net --supply $$supply --size 208.656 199.8 --um-per-pixel 0.5 || exit 1; \
	  $(PYTHON) flow/drop_map.py $(TOP_SIGNOFF_RUN)/ir/$$net.voltage.csv doc/images/top_drop_$$net.png \
	    --net $$net --supply $$supply --def $(SIGNOFF_TOP)/final.def --block-size 208.656 199.8 \
	    --bumps signoff/fxagg.bumps.toml || exit 1; \
	done

# layout pictures in doc/images, drawn from the placed DEFs
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

pictures: slice-place top-place
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(SLICE_RESULTS)/3_place.def PICTURE_OUT=doc/images/slice_place.png \
	  PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEWS)/fxagg_slice.lef" PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_OUT=doc/images/top_place.png \
	  PICTURE_RESOLUTION=1.6 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# the bump array's supply sources for the sign-off's drop check, a generated copy of what the
# top's floorplan writes
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/floorplan.odb
	{ echo "# Generated: the bump array's supply sources, written by flow/top/pdn.tcl at the top's floorplan"; \
	  echo "# (results folder, fxagg_bumps.toml; copied by make top-bumps). Do not edit by hand."; \
	  cat $(TOP_BUILD)/bumps.toml; } > signoff/fxagg.bumps.toml

# picture of the routed top of the sign-off build, with the routed slice's LEF; M8 and M9 carry
# only the power straps, which would hide the rest, and are left out
.PHONY: top-picture
top-picture:
	PICTURE_LEFS="$(PICTURE_LEFS) $(SIGNOFF_SLICE_VIEWS)/fxagg_slice.lef" PICTURE_DEF=$(SIGNOFF_TOP)/final.def \
	  PICTURE_OUT=doc/images/top_route.png PICTURE_RESOLUTION=1.6 PICTURE_HIDE_LAYERS="V7 M8 V8 M9 V9" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl
