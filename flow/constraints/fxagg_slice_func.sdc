# Every slice input is launched by a top register in the channel beside it, clocked from a tap
# matched to this slice's insertion, and every output is captured by one. 300 ps on each side
# (36% of the period) covers that register's clock-to-output or setup, up to 100 um of channel
# wire with one repeater, and the skew left between the tap and this tree.
set clk_period 833
set input_budget 300
set output_budget 300
set scan_enable 0
source flow/constraints/fxagg_slice_common.sdc
