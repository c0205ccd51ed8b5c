# clocks
# the core period is that of the speed grade, 678 ps unless CORE_PERIOD gives another
set core_period 678
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ahb_hclk}]

# scan shift is off in functional mode, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the sram macros come with a typical liberty view only, so they carry a 10%
# derate each way in place of the 5% of the library cells
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# port budgets count from the mean clock arrival at the registers. the helper
# gives the plain clock until the flow sets ::clock_tree_built and reads this
# file again after clock tree synthesis.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival ahb_hclk]

# stub link, west edge
set stub_inputs [get_ports {stub_valid stub_data[*] stub_last}]
set_input_delay {*}$core_edge -max 300 $stub_inputs
set_input_delay {*}$core_edge -min 0 $stub_inputs
set_output_delay {*}$core_edge -max 300 [get_ports stub_ready]
set_output_delay {*}$core_edge -min 0 [get_ports stub_ready]

# track link, east edge
set track_outputs [get_ports {track_valid track_data[*] track_last}]
set_input_delay {*}$core_edge -max 340 [get_ports track_ready]
set_input_delay {*}$core_edge -min 0 [get_ports track_ready]
set_output_delay {*}$core_edge -max 340 $track_outputs
set_output_delay {*}$core_edge -min 0 $track_outputs

# ahb-lite slave, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1100 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# scan ports carry no data in this mode but stay timed at the chain ends.
# chains 0 to 36 run on clk and chain 37 on ahb_hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_edge -max 100 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 100 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 100 [get_ports {scan_in[37]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$fabric_edge -max 100 [get_ports {scan_out[37]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[37]}]

# clock domain crossings
# clk and ahb_hclk are asynchronous. every crossing ends in a two-stage
# synchronizer or carries data that a synchronized handshake holds for at
# least two destination cycles, so one destination period is a safe bound.
# the bound into clk stays at the 678 ps period of the slower grade, which
# at the 625 ps grade is still well under two destination cycles. hold has
# no meaning between unrelated edges and is cut.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_max_delay -ignore_clock_latency 678 -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]

# asynchronous resets
# both reset ports are sampled by two-stage synchronizers. rst_n reaches the
# core synchronizer and the copy in the fabric domain, so it is bounded by the
# 678 ps core period of the slower grade. hold is cut because the ports have
# no clock.
set_max_delay -ignore_clock_latency 678 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports ahb_hresetn]
set_false_path -hold -from [get_ports ahb_hresetn]
