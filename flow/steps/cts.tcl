source $::env(FLOW_DIR)/lib/common.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 3_place
source [file join $::env(BLOCK_DIR) clock.tcl]
order_chains_by_leaf $::scan_in_port $::scan_not_last

# Port budgets count from the mean clock arrival, which the constraints
# find only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_constraints
if {[info procs balance_port_registers] ne ""} {
  balance_port_registers
  read_constraints
}

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing_both
detailed_placement
drive_long_nets [long_nets] 4_cts
hold_long_nets
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > [build_path reports 4_cts.clock.rpt]
report_clock_latency >> [build_path reports 4_cts.clock.rpt]
save_stage 4_cts
