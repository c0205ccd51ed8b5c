source $::env(FLOW_DIR)/lib/common.tcl

load_stage 6_final 1
set name [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)]
write_abstract_lef -bloat_occupied_layers $name.lef
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $name.v
write_pin_placement $name.pins.tcl
