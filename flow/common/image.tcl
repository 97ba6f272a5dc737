# Picture of a layout, drawn from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Before routing, cells are far below a pixel at this scale, so their
# placement density is drawn as a heat map over the macros, pins and
# blockages. A routed layout shows its wires, without the supply grid.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
               -display_option {{Misc/Scale bar} true}]
if {$::env(IMAGE_MODE) eq "placement"} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
