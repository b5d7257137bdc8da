# shift runs at 100 MHz and every port takes 40% of its period, as at the top
set clk_period 10000
set input_budget 4000
set output_budget 4000
set scan_enable 1
source flow/constraints/fxagg_slice_common.sdc
