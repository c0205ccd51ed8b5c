# picture of the signal wiring in a window of a final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# by default M6 and M7 alone, where the top's long buses run
set layers $::env(IMAGE_HIDDEN_LAYERS)
set options [list -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]
foreach layer $layers {
  lappend options -display_option "Layers/$layer false"
}
save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
