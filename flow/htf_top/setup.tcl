source [file join $::env(BLOCK_DIR) layout.tcl]
source [file join $::env(BLOCK_DIR) scan.tcl]

# scan
set ::scan_enable_port scan_en
set ::scan_in_port scan_in
set ::scan_out_port scan_out
set ::scan_not_last {*stage1*}

# the platform gives M8 and M9 no resistance, so the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# scan_en is freed so that its tree is built and hold is repaired on the
# shift paths. Its setup gets eight core cycles, because at one cycle its
# tree across the die led the repair. Sign-off times scan_en in shift mode
# only, from an input delay of 2000 ps at the 10 ns shift period
# (constraints/htf_top.shift.sdc), which the eight cycles here cover.
proc adjust_constraints {} {
  set enable [get_ports $::scan_enable_port]
  unset_case_analysis $enable
  set edge [at_mean_arrival clk]
  set_input_delay {*}$edge -max 100 $enable
  set_input_delay {*}$edge -min 0 $enable
  set_multicycle_path -setup 8 -from $enable
  set_multicycle_path -hold 7 -from $enable
}

# net classes of the long hops, by the instances on the net
set ::hop_classes {
  spine {u_spine_west.* g_spine_centre*}
  hit {g_hit_channel* g_hit_entry* u_back.g_lane?[0-7]?.u_store.*}
  record {u_back.u_west_bus.* u_back.u_east_bus.* u_back.u_refit.*}
  lanes {u_back.g_lane*}
  stub {u_feeder.*}
  config {u_config.*}
}

# placement groups
set ::placement_groups {
  feeder {u_feeder.*}
  lanes_west {u_back.g_lane??[0-3]??.*}
  lanes_east {u_back.g_lane??[4-7]??.*}
  events {u_back.u_events.*}
  refit {u_back.u_refit.*}
  duplicates {u_back.u_dup_filter.*}
  track_link {u_back.u_track_out.*}
  config {u_config.*}
  spine_west {u_spine_west.*}
  spine_centre {g_spine_centre*}
  hit_channel {g_hit_channel*}
  hit_entry {g_hit_entry*}
}
