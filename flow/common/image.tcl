# Picture of the placed top, drawn from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells are far below a pixel at this scale, so their placement density is
# drawn as a heat map over the macros, pins and blockages.
save_image -resolution 1.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
