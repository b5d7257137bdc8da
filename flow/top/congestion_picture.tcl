foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The routing demand that the placement makes, against the capacity of each region, drawn
# with its scale. The open global router takes half an hour on this die, so its own map is
# not drawn.
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  $::env(PICTURE_OUT)
