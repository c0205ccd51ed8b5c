source $::env(FLOW_DIR)/lib/common.tcl

# One corner a session, since a view written with several corners loaded
# takes the slow corner's clock to output at every corner.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_libraries [dict get {SS slow TT typ FF fast} $corner]
read_db [build_path db 6_final.odb]
apply_settings
read_constraints $::env(VIEW_SDC)
extract_for_timing $::env(DESIGN_NAME)_$corner
file copy -force [build_path parasitics $::env(DESIGN_NAME)_$corner.spef] \
  [file join $::env(FINAL_DIR) $::env(DESIGN_NAME)_$corner.spef]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)_$corner.lib]
