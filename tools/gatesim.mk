GATESIM = $(abspath $(BUILD))/gatesim
GATESIM_THREADS ?= 1
GATESIM_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_MACROS = rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x128.sv
GATESIM_TRACE_MODELS = $(GATESIM_MODELS)/asap7sc7p5t_*.v $(GATESIM_MACROS)
GATESIM_RUN = poppy sim -nospecify --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) --seed 1

# netlists under test; point these at the routed netlists once they exist
GATE_SLICE_DB ?= $(SLICE_RESULTS)/3_place.odb
GATE_SLICE_NETLIST ?= $(GATESIM)/slice_place.v
GATE_TOP_DB ?= $(TOP_BUILD)/placed.odb
GATE_TOP_NETLIST ?= $(GATESIM)/top_place.v

# every chain of the top, its own chains 16 to 19 among them
GATE_TOP_SCAN_CHAINS ?=

.PHONY: gatesim gatesim-reset gatesim-scan gatesim-bist gatesim-faults \
  gatesim-reset-slice gatesim-reset-top gatesim-scan-slice gatesim-scan-top gatesim-bist-slice gatesim-bist-top

gatesim: gatesim-reset gatesim-scan gatesim-bist
gatesim-reset: gatesim-reset-slice gatesim-reset-top
gatesim-scan: gatesim-scan-slice gatesim-scan-top
gatesim-bist: gatesim-bist-slice gatesim-bist-top

$(GATESIM)/slice_place.v: $(GATE_SLICE_DB)
	@mkdir -p $(@D)
	NETLIST_DB=$(GATE_SLICE_DB) NETLIST_OUT=$@ laypnr -exit -no_init -threads 1 tb/gate/write_netlist.tcl \
	  > $(GATESIM)/slice_place.log 2>&1 || { tail -20 $(GATESIM)/slice_place.log; exit 1; }

$(GATESIM)/top_place.v: $(GATE_TOP_DB)
	@mkdir -p $(@D)
	NETLIST_DB=$(GATE_TOP_DB) NETLIST_OUT=$@ laypnr -exit -no_init -threads 1 tb/gate/write_netlist.tcl \
	  > $(GATESIM)/top_place.log 2>&1 || { tail -20 $(GATESIM)/top_place.log; exit 1; }

# the kit's models are RVT only, so each threshold gets a renamed copy of them
$(GATESIM)/cells/stamp:
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  for group in AO INVBUF OA SEQ SIMPLE; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(GATESIM_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v > $(@D)/$${group}_$$vt.v || exit 1; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(GATESIM_MODELS)/empty.v > $(@D)/empty_$$vt.v || exit 1; \
	done
	touch $@

# the slice netlist runs beside its RTL in one bench, under the name the bench expects
$(GATESIM)/slice_gate.v: $(GATE_SLICE_NETLIST)
	@mkdir -p $(@D)
	sed 's/^module fxagg_slice\b/module fxagg_slice_gate/' $< > $@
	grep -q '^module fxagg_slice_gate' $@

# one simulation: run folder, files, options, lines of the log to show; the log must hold every
# PASS line that follows
define gatesim_run
	@mkdir -p $(GATESIM)/$(1)
	ls $(GATESIM)/cells/*.v > $(GATESIM)/$(1)/files.f
	echo $(2) | tr ' ' '\n' >> $(GATESIM)/$(1)/files.f
	/usr/bin/time -f '$(1): %e s' -o $(GATESIM)/$(1)/time.txt \
	  $(GATESIM_RUN) -f $(GATESIM)/$(1)/files.f $(3) > $(GATESIM)/$(1)/sim.log 2>&1 || true
	grep -v ': warning:' $(GATESIM)/$(1)/sim.log | tail -$(4); cat $(GATESIM)/$(1)/time.txt
endef

GATESIM_SLICE_FILES = $(SLICE_RTL) $(GATESIM_MACROS) $(GATESIM)/slice_gate.v tb/gate/slice_gate_tb.sv
GATESIM_TOP_FILES = $(GATESIM_MACROS) $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST) rtl/fxagg_pkg.sv \
  tb/fxagg_tb_pkg.sv tb/fxagg_tb.sv tb/gate/top_reset_watch.sv

# slice bench: run folder, run
define slice_run
	$(call gatesim_run,$(1),$(GATESIM_SLICE_FILES),--top slice_gate_tb +test=$(2),30)
	grep -q '^GATE PASS' $(GATESIM)/$(1)/sim.log
endef

# top bench with the reset watch: run folder, run
define top_run
	$(call gatesim_run,$(1),$(GATESIM_TOP_FILES),+incdir+tb --top fxagg_tb --top top_reset_watch +test=$(2),6)
	grep -q '^BENCH PASS' $(GATESIM)/$(1)/sim.log
	grep -q '^RESET WATCH PASS' $(GATESIM)/$(1)/sim.log
endef

gatesim-reset-slice: $(GATESIM)/cells/stamp $(GATESIM)/slice_gate.v
	$(call slice_run,slice_reset,reset)

gatesim-reset-top: $(GATESIM)/cells/stamp $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST)
	$(call top_run,top_resets,resets)

gatesim-bist-slice: $(GATESIM)/cells/stamp $(GATESIM)/slice_gate.v
	$(call slice_run,slice_bist,bist)

gatesim-bist-top: $(GATESIM)/cells/stamp $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST)
	$(call top_run,top_bist,bist)

# scan shift: run folder, module, netlists with the top's first, chains
define scan_run
	@mkdir -p $(GATESIM)/$(1)
	python3 tb/gate/scan_trace.py $(3) --top $(2) --models $(GATESIM_TRACE_MODELS) \
	  $(if $(4),--chains $(4)) --out $(GATESIM)/$(1)
	$(call gatesim_run,$(1),$(GATESIM_MACROS) $(3) tb/gate/scan_shift_tb.sv,+incdir+$(GATESIM)/$(1) --top scan_shift_tb,24)
	grep -q '^SCAN PASS' $(GATESIM)/$(1)/sim.log
endef

gatesim-scan-slice: $(GATESIM)/cells/stamp $(GATE_SLICE_NETLIST)
	$(call scan_run,scan_slice,fxagg_slice,$(GATE_SLICE_NETLIST),)

gatesim-scan-top: $(GATESIM)/cells/stamp $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST)
	$(call scan_run,scan_top,fxagg,$(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST),$(GATE_TOP_SCAN_CHAINS))

# each check once more on a copy of a netlist with a fault planted, where it must fail
GATESIM_FAULTS = $(GATESIM)/faults

# fault: name, netlist and module to plant it in, what to plant, variable that takes the copy,
# target that must fail, text that its failure shows
define gatesim_fault
	@mkdir -p $(GATESIM_FAULTS)/$(1)
	python3 tb/gate/plant_fault.py $(2) --models $(GATESIM_TRACE_MODELS) $(3) --out $(GATESIM_FAULTS)/$(1)/netlist.v
	if $(MAKE) --no-print-directory $(5) GATESIM=$(GATESIM_FAULTS)/$(1) GATE_SLICE_NETLIST=$(GATE_SLICE_NETLIST) \
	    GATE_TOP_NETLIST=$(GATE_TOP_NETLIST) $(4)=$(GATESIM_FAULTS)/$(1)/netlist.v > $(GATESIM_FAULTS)/$(1)/check.log 2>&1; then \
	  echo "$(1): the check passed with the fault planted"; exit 1; fi
	grep -m 4 '$(6)' $(GATESIM_FAULTS)/$(1)/check.log
endef

GATESIM_FAULT_SLICE = $(GATE_SLICE_NETLIST) --top fxagg_slice
GATESIM_FAULT_TOP = $(GATE_TOP_NETLIST) --top fxagg

gatesim-faults: $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST)
	$(call gatesim_fault,reset_idle,$(GATESIM_FAULT_SLICE),--remove-reset idle,\
	  GATE_SLICE_NETLIST,gatesim-reset-slice,^ERROR\|GATE FAIL)
	$(call gatesim_fault,reset_flags,$(GATESIM_FAULT_SLICE),--remove-reset 'bist_fail[0]',\
	  GATE_SLICE_NETLIST,gatesim-reset-slice,^ERROR\|GATE FAIL)
	$(call gatesim_fault,reset_top,$(GATESIM_FAULT_TOP),--reset-root 'u_reset.core_rst_n*' --remove-reset bk0_valid,\
	  GATE_TOP_NETLIST,gatesim-reset-top,^ERROR\|RESET WATCH FAIL)
	$(call gatesim_fault,scan_enable,$(GATESIM_FAULT_SLICE),--chain-flop 0 --tie - SE 0,\
	  GATE_SLICE_NETLIST,gatesim-scan-slice,^ERROR\|SCAN FAIL)
	$(call gatesim_fault,scan_cut,$(GATESIM_FAULT_SLICE),--chain-flop 1 --tie - SI 0,\
	  GATE_SLICE_NETLIST,gatesim-scan-slice,is cut after)
