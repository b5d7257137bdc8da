# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# clock crossing
# the AHB bridge and the core domain trade requests and acknowledges through two-flop
# synchronizers only; each crossing is bounded by the shorter period so that a handshake
# settles within one cycle of either clock, and it has no hold relation
set crossing_bound [expr {min($clk_period, $hclk_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros come with a typical view only, so their own delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test control
# scan enable and test mode are low in functional and memory test operation and high while shifting
set_case_analysis $test_value [get_ports {test_mode scan_en}]

# port drive and load
# a block's timing views are written without the driving cell, which would be counted into every arc
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ladders, west
set ladder_in [get_ports {lad_valid lad_data[*]}]
set_input_delay {*}$core -max $ladder_budget $ladder_in
set_input_delay {*}$core -min 0 $ladder_in
set_output_delay {*}$core -max $ladder_budget [get_ports lad_ready]
set_output_delay {*}$core -min 0 [get_ports lad_ready]

# fills, west
set fill_in [get_ports {fil_valid fil_data[*]}]
set_input_delay {*}$core -max $fill_budget $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max $fill_budget [get_ports fil_ready]
set_output_delay {*}$core -min 0 [get_ports fil_ready]

# books, east
set book_out [get_ports {bk0_valid bk0_data[*] bk1_valid bk1_data[*]}]
set_input_delay {*}$core -max $book_budget [get_ports {bk0_ready bk1_ready}]
set_input_delay {*}$core -min 0 [get_ports {bk0_ready bk1_ready}]
set_output_delay {*}$core -max $book_budget $book_out
set_output_delay {*}$core -min 0 $book_out

# AHB-Lite, south, on the fabric clock
set ahb_in [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max $ahb_budget $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan, south; chain 19 shifts on hclk, the others on clk
set core_chain_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[19]}]]
set core_chain_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[19]}]]
set_input_delay {*}$core -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $test_budget $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max $test_budget $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$fabric -max $test_budget [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max $test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Chain data moves only while scan_en is high, which the shift mode times at 10 ns. With scan_en
# held at 0 every chain head's scan input is deselected by its scan mux and no chain tail feeds
# functional logic, so these port paths through the slices, whose timing views cannot see the
# slices' scan muxes, are false for setup in the functional modes. The equivalence check proves
# it at both levels: with scan_en held at 0 the netlists equal the RTL, in which the scan inputs
# reach no register and the scan outputs are tied low. Their hold checks stay, as
# hold does not depend on the period: the layout's repair then meets the shift mode's hold on
# them too, which the full sign-off of the routed top found missed by 76.2 ps at FF when these
# paths were false for hold as well.
if {!$test_value} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
