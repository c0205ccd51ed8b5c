source $::env(FLOW_DIR)/lib/common.tcl

load_stage 4_cts 1
hold_long_nets
space_bus_nets
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [build_path reports 5_1_grt.congestion.rpt]

# repair on the routed estimate, rerouting the nets that it touches
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing_both
detailed_placement
global_route -end_incremental \
  -congestion_report_file [build_path reports 5_1_grt.congestion_repair.rpt]

estimate_parasitics -global_routing
check_placement -verbose
report_stage 5_1_grt
save_stage 5_1_grt
