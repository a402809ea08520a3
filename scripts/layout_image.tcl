# Picture of a placed or routed DEF, for the run records

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(IMAGE_GRID)
gui::set_display_controls "Nets/Ground" visible $::env(IMAGE_GRID)
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
