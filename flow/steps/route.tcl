source $::env(FLOW_DIR)/lib/common.tcl

load_stage 5_1_grt 1
hold_long_nets
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [build_path reports 5_2_route.drc.rpt] -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 5_2_route
save_stage 5_2_route
