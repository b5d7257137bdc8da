# test pins take 40% of the period in every mode, as in shift
set clk_period 833
set hclk_period 2000
set test_value 0
set ladder_budget 375
set fill_budget 415
set book_budget 335
set ahb_budget 1000
set test_budget 333
source flow/constraints/fxagg_common.sdc

# core reset
# rst_n is asserted asynchronously at the core reset synchronizer, whose output also closes
# lad_ready and fil_ready at once; its paths are bounded by one core period and have no hold relation
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
