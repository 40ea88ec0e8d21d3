# Picture of a level from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# At 800 pixels the viewer leaves out cells narrower than a pixel, so the cells are shown by their
# placement density. Supply wires would cover everything at this scale.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_FILE)
