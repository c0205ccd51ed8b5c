source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl

set stage [setting STAGE 3_place]
read_libraries slow
read_db [build_path db $stage.odb]
apply_settings
report_top_utilization [build_path reports $stage.utilization.rpt]
