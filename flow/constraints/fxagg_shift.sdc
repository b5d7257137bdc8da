# both clock ports carry the 100 MHz shift clock, and every port takes 40% of its period
set clk_period 10000
set hclk_period 10000
set test_value 1
set ladder_budget 4000
set fill_budget 4000
set book_budget 4000
set ahb_budget 4000
set test_budget 4000
source flow/constraints/fxagg_common.sdc

# core reset
# test mode bypasses the reset synchronizer, so rst_n is an ordinary input on clk while shifting
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
