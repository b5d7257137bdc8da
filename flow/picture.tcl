# picture of a placed level, from its DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
