# scan
set ::scan_enable_port scan_en
set ::scan_in_port scan_in
set ::scan_out_port scan_out
# a synchronizer's first stage may not end a chain
set ::scan_not_last {*stage1*}

# The functional constraints hold scan_en at 0. The layout frees it and
# times it as a spine input, so that hold is also repaired on the shift
# paths. Its setup gets eight core cycles, as at the top, because at one
# cycle of the 625 ps grade its tree to the clock gates led the repair (run
# tile-flow-14). Sign-off times scan_en in shift mode only, from an input
# delay of 2000 ps at the 10 ns shift period (constraints/htf_tile.shift.sdc),
# which the eight cycles here cover with room to spare.
proc adjust_constraints {} {
  set enable [get_ports $::scan_enable_port]
  unset_case_analysis $enable
  set edge [at_mean_arrival clk]
  set_input_delay {*}$edge -max 340 $enable
  set_input_delay {*}$edge -min 0 $enable
  set_multicycle_path -setup 8 -from $enable
  set_multicycle_path -hold 7 -from $enable
}

# instance groups whose placement is reported, as name and pattern
set ::placement_groups {
  column_0 {g_column*0*.u_column.*}
  column_1 {g_column*1*.u_column.*}
  column_2 {g_column*2*.u_column.*}
  column_3 {g_column*3*.u_column.*}
  fifos {g_fifo*}
  arbiter {u_arbiter.*}
  base {base_5*}
  edges {edge_6*}
}
