read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(FINAL_DIR) $::env(DESIGN_NAME).def]

# cells and signal wires, without fill and the supply grid
save_image -resolution 0.06 -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $::env(FINAL_DIR) $::env(DESIGN_NAME).png]
