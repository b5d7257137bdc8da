# picture of a placed or routed level, from its DEF, drawn without a window; PICTURE_HIDE_LAYERS
# names layers left out, such as the power-only straps above the signal routing
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_HIDE_LAYERS)]} {
  foreach layer $::env(PICTURE_HIDE_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)
