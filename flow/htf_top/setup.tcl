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
# shift paths. Its setup gets eight core cycles, well inside the 10 ns of
# shift mode, because at one cycle its tree across the die led the repair.
proc adjust_constraints {} {
  set enable [get_ports $::scan_enable_port]
  unset_case_analysis $enable
  set edge [at_mean_arrival clk]
  set_input_delay {*}$edge -max 100 $enable
  set_input_delay {*}$edge -min 0 $enable
  set_multicycle_path -setup 8 -from $enable
  set_multicycle_path -hold 7 -from $enable

  # Flat timing over both levels read the track outputs up to 20.5 ps short
  # (run top-flow-9), and with a margin on them alone the track_ready input
  # 12.4 ps short (run top-flow-11), where the flow's view of the tiles
  # passed both. Flat, the register nearest the mean clock arrival, which
  # the port budgets count from, is another one than in the flow's view and
  # shares only part of the tree with the track link's registers, so the 5%
  # derates of the rest count against the port. The flow keeps
  # TRACK_PORT_MARGIN ps of setup in hand on the track link's ports;
  # sign-off reads the constraints without it.
  set margin $::env(TRACK_PORT_MARGIN)
  set_output_delay {*}$edge -max [expr {340 + $margin}] [get_ports {track_valid track_data[*] track_last}]
  set_input_delay {*}$edge -max [expr {340 + $margin}] [get_ports track_ready]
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
