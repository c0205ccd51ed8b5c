source $::env(FLOW_DIR)/lib/common.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 2_floorplan

global_placement -timing_driven -density $::env(PLACE_DENSITY)

stitch_scan_chains $::env(SCAN_CHAINS) $::scan_in_port $::scan_out_port $::scan_not_last

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_groups $::placement_groups [build_path reports 3_place.groups.rpt]
save_stage 3_place
write_def [build_path db 3_place.def]
