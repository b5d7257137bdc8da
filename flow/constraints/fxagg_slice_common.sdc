# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros come with a typical view only, so their own delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test control
# scan enable is low in functional and memory test operation and high while shifting
set_case_analysis $scan_enable [get_ports scan_en]

# port drive and load
# a block's timing views are written without the driving cell, which would be counted into every arc
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and reset, inner edge
set broadcast_in [get_ports {rst_n upd_valid upd_data[*]}]
set_input_delay {*}$outside -max $input_budget $broadcast_in
set_input_delay {*}$outside -min 0 $broadcast_in
set_output_delay {*}$outside -max $output_budget [get_ports upd_release]
set_output_delay {*}$outside -min 0 [get_ports upd_release]

# fills, outer edge
set fill_in [get_ports {fil_valid fil_data[*]}]
set_input_delay {*}$outside -max $input_budget $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max $output_budget [get_ports fil_credit]
set_output_delay {*}$outside -min 0 [get_ports fil_credit]

# configuration and memory test, outer edge
set control_in [get_ports {cfg_valid cfg_op[*] cfg_addr[*] cfg_wdata[*] bist_start bist_check}]
set control_out [get_ports {cfg_done cfg_rdata[*] mem_busy bist_fail[*] idle}]
set_input_delay {*}$outside -max $input_budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $output_budget $control_out
set_output_delay {*}$outside -min 0 $control_out

# books, outer edge
set_input_delay {*}$outside -max $input_budget [get_ports bk_ready]
set_input_delay {*}$outside -min 0 [get_ports bk_ready]
set book_out [get_ports {bk_valid bk_data[*]}]
set_output_delay {*}$outside -max $output_budget $book_out
set_output_delay {*}$outside -min 0 $book_out

# scan, outer edge
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
