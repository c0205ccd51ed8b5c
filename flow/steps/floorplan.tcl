source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl

load_netlist $::env(SYNTH_NETLIST)
source [file join $::env(BLOCK_DIR) floorplan.tcl]
routing_settings
swap_scan_flops $::scan_enable_port

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
source [file join $::env(BLOCK_DIR) pdn.tcl]

check_setup
report_stage 2_floorplan
save_stage 2_floorplan
