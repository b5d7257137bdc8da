EQCHECK_THREADS ?= 3
EQCHECK_BUDGET_S ?= 600

# eqcheck refuses paths through a symbolic link, and build/ is one
EQCHECK_WORK = $(shell readlink -f $(BUILD))/eqcheck

.PHONY: eqcheck eqcheck-slice eqcheck-top

eqcheck: eqcheck-slice eqcheck-top

# the last database of each level's flow is written out as its final netlist
EQCHECK_SLICE_DB ?= $(SLICE_RESULTS)/3_place.odb
EQCHECK_TOP_DB ?= $(TOP_BUILD)/placed.odb

eqcheck-slice: slice-place
eqcheck-slice: EQCHECK_DIR = $(EQCHECK_WORK)/slice
eqcheck-slice: EQCHECK_TOP = fxagg_slice
eqcheck-slice: EQCHECK_SYNTH_ENV = $(SLICE_SYNTH_ENV)
eqcheck-slice: EQCHECK_NETLIST = $(SLICE_RESULTS)/1_2_yosys.v
eqcheck-slice: EQCHECK_DB = $(EQCHECK_SLICE_DB)
eqcheck-slice: EQCHECK_RTL = $(SLICE_RTL)
eqcheck-slice: EQCHECK_DEFINES = $(SYNTH_DEFINES)
eqcheck-slice: EQCHECK_LIBS = $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
eqcheck-slice: EQCHECK_CLOCKS = clk
eqcheck-slice: EQCHECK_JOB =

# the slices are boxes from their timing view
eqcheck-top: $(TOP_BUILD)/placed.odb
eqcheck-top: EQCHECK_DIR = $(EQCHECK_WORK)/top
eqcheck-top: EQCHECK_TOP = fxagg
eqcheck-top: EQCHECK_SYNTH_ENV = $(TOP_SYNTH_ENV)
eqcheck-top: EQCHECK_NETLIST = $(TOP_BUILD)/synth.v
eqcheck-top: EQCHECK_DB = $(EQCHECK_TOP_DB)
eqcheck-top: EQCHECK_RTL = $(TOP_RTL)
eqcheck-top: EQCHECK_DEFINES =
eqcheck-top: EQCHECK_LIBS = $(TOP_SYNTH_LIBS)
eqcheck-top: EQCHECK_CLOCKS = clk hclk
eqcheck-top: EQCHECK_JOB = "control_rule: off"

eqcheck_comma := ,
eqcheck_space := $(subst x,,x x)
eqcheck_list = $(subst $(eqcheck_space),$(eqcheck_comma) ,$(patsubst %,'%',$(strip $(1))))

# job for in/$(1).v against the reference; only exit 0 passes, so no answer within the budget fails.
# The libraries are given by their real paths, since the slice views lie below build/.
define eqcheck_run
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(EQCHECK_TOP)'" "verilog_design2_top: '$(EQCHECK_TOP)'" \
	  "liberty_files: [$(call eqcheck_list,$(realpath $(EQCHECK_LIBS)))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [$(call eqcheck_list,$(EQCHECK_CLOCKS))]" \
	  "constants: {scan_en: 0}" $(EQCHECK_JOB) "hints: ['in/stages']" \
	  "threads: $(EQCHECK_THREADS)" "budget_wall_s: $(EQCHECK_BUDGET_S)" \
	  "report_json: $(1).json" "log_file: $(1).eqlog" > $(EQCHECK_DIR)/$(1).yaml
	cd $(EQCHECK_DIR) && eqcheck --config $(1).yaml > $(1).log 2>&1 || { tail -12 $(EQCHECK_DIR)/$(1).log; exit 1; }
	grep -h 'Verdict' $(EQCHECK_DIR)/$(1).log
endef

# Synthesis runs again with its stages kept, and has to give the flow's netlist byte for byte, or
# the stages would guide the proof of another netlist. The stitched chains drive scan_out, so
# scan_en is held low and scan_out leaves the reference and copies of both netlists.
eqcheck-slice eqcheck-top:
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/synth $(EQCHECK_DIR)/in/stages
	env $(EQCHECK_SYNTH_ENV) RESULTS_DIR=$(EQCHECK_DIR)/synth REPORTS_DIR=$(EQCHECK_DIR)/synth \
	  NUM_CORES=$(EQCHECK_THREADS) SYNTH_STAGES_DIR=$(EQCHECK_DIR)/in/stages \
	  gatesyn tools/synth.tcl > $(EQCHECK_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQCHECK_DIR)/synth/synth.log; exit 1; }
	cmp $(EQCHECK_DIR)/synth/1_2_yosys.v $(EQCHECK_NETLIST)
	gatesyn ref --top $(EQCHECK_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix -D ,$(EQCHECK_DEFINES)) \
	  --ignore-assertions --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v \
	  $(EQCHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	EQ_DB=$(abspath $(EQCHECK_DB)) EQ_NETLIST=$(EQCHECK_DIR)/final.v \
	  laypnr -exit -no_init -threads $(EQCHECK_THREADS) tools/eqcheck/write_netlist.tcl > $(EQCHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/write_netlist.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/synth.v --top $(EQCHECK_TOP) --port scan_out
	python3 tools/eqcheck/drop_ports.py $(EQCHECK_DIR)/final.v $(EQCHECK_DIR)/in/final.v --top $(EQCHECK_TOP) --port scan_out
	$(call eqcheck_run,synth)
	$(call eqcheck_run,final)
