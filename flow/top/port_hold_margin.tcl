# Port hold margin for the layout's repair, sourced right after the SDC in the SDC's own scope.
# The full sign-off of run G timed hold from the input ports about 20 ps worse at FF than the
# flow's extraction did (bk0_ready to u_egress.u_bk0.in_ready: +2.9 ps after the routed ECO,
# -16.6 ps at sign-off), so the layout's repair takes every timed input's earliest arrival
# TOP_PORT_HOLD_MARGIN ps before the SDC's. Sign-off reads the SDC alone.
set port_hold_margin $::env(TOP_PORT_HOLD_MARGIN)
set core_hold_inputs [concat $ladder_in $fill_in [get_ports {bk0_ready bk1_ready}] $core_chain_in]
set fabric_hold_inputs [concat $ahb_in [get_ports {scan_in[19]}]]
set_input_delay {*}$core -min [expr {-$port_hold_margin}] $core_hold_inputs
set_input_delay {*}$fabric -min [expr {-$port_hold_margin}] $fabric_hold_inputs
puts [format "port hold margin: %s ps on %d core and %d fabric inputs" $port_hold_margin \
  [llength $core_hold_inputs] [llength $fabric_hold_inputs]]
