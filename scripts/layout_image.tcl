# Picture of a placed or routed DEF, for the run records

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps hide the cells, and every TopMetal1 strap is a pin.
set grid [expr {$::env(IMAGE_GRID) ? "true" : "false"}]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option [list Nets/Power $grid] -display_option [list Nets/Ground $grid] \
  -display_option {Misc/Instances/Pins false} $::env(IMAGE_PNG)
