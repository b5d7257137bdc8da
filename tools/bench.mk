# the bridge's status crossing on its own, in the simulator
CROSSING_BENCH = $(abspath $(BUILD))/bench_crossing
CROSSING_FILES = rtl/fxagg_pkg.sv rtl/cells/fxagg_sync.sv rtl/top/fxagg_ahb_bridge.sv tb/fxagg_status_tb.sv

.PHONY: bench-crossing
bench-crossing:
	@mkdir -p $(CROSSING_BENCH)
	poppy sim --threads 1 --build-threads 1 --seed 1 --cache $(CROSSING_BENCH)/cache --top fxagg_status_tb \
	  $(CROSSING_FILES) > $(CROSSING_BENCH)/sim.log 2>&1 || { tail -20 $(CROSSING_BENCH)/sim.log; exit 1; }
	grep '^status crossing' $(CROSSING_BENCH)/sim.log
	grep -q '^STATUS CROSSING PASS' $(CROSSING_BENCH)/sim.log
