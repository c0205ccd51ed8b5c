source $::env(FLOW_DIR)/lib/common.tcl

load_stage 5_3_eco 1
save_stage 6_final
write_def [file join $::env(FINAL_DIR) $::env(DESIGN_NAME).def]
write_verilog -remove_cells $::env(PHYSICAL_CELLS) [file join $::env(FINAL_DIR) $::env(DESIGN_NAME).v]

# timing on extracted parasitics, after the DEF since extraction drops the
# router's patches
extract_for_timing 6_final
report_stage 6_final
report_clock_skew > [build_path reports 6_final.clock.rpt]
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner >> [build_path reports 6_final.clock.rpt]
}
