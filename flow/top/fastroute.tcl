# Every routing layer keeps 15% of its tracks in reserve, against the platform's 25%; the top's
# signals run only in the channels and margins, where the slices leave M2 to M6 open.
set_global_routing_layer_adjustment M2-M7 0.15
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
