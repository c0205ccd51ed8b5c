source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

load_stage 5_2_route 1
source [file join $::env(BLOCK_DIR) eco.tcl]

# parasitics of sign-off's last run where there are some, else our own
set spef_dir [setting SIGNOFF_PARASITICS_DIR]
if {$spef_dir ne ""} {
  foreach corner $::corners {
    set kit_name [dict get {slow SS typ TT fast FF} $corner]
    read_spef -corner $corner [lindex [glob $spef_dir/$corner.spef $spef_dir/$kit_name*.spef] 0]
  }
} else {
  extract_for_timing 5_2_route
}

set before [placement_snapshot]
remove_fillers
global_route -start_incremental
eco_edits
detailed_placement
set touched [touched_nets $before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets to route again"
if {[llength $touched]} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [build_path reports 5_3_eco.drc.rpt] -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_3_eco
