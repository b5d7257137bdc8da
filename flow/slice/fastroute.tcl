# Every routing layer keeps 15% of its tracks in reserve, against the platform's 25%. At 25%
# the first global route left 133 gcell edges of M3 and M5 one track over the reserve in
# spine 2, and after the repairs the broadcast pins under the middle columns crowd M2, M4
# and M6 at the inner edge. Detailed routing closed both with no violation.
set_global_routing_layer_adjustment M2-M6 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree stage padded hold to 15 ps. Repair on the global routes pads it only to 5 ps.
set ::env(HOLD_SLACK_MARGIN) 5
