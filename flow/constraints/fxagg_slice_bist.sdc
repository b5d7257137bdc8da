# memory test select
# u_mem_test hands all twelve macros to the march and the memory clear through the select
# of every SRAM wrapper, which is its mem_busy register. The register is found by its RTL
# name, since synthesis appends a suffix to the cell. Its only output is QN, so holding that
# at 0 holds the select at 1, cuts off the functional ports and times the march paths into
# the macros at speed.
set test_select [get_pins -of_objects [get_cells {u_mem_test.mem_busy*}] -filter "direction == output"]
set_case_analysis 0 $test_select

source flow/constraints/fxagg_slice_func.sdc
