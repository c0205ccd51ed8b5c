# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ahb_hclk}]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival ahb_hclk]

# functional ports keep their functional budgets
set stub_inputs [get_ports {stub_valid stub_data[*] stub_last}]
set track_outputs [get_ports {track_valid track_data[*] track_last}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$core_edge -max 300 $stub_inputs
set_input_delay {*}$core_edge -min 0 $stub_inputs
set_output_delay {*}$core_edge -max 300 [get_ports stub_ready]
set_output_delay {*}$core_edge -min 0 [get_ports stub_ready]
set_input_delay {*}$core_edge -max 340 [get_ports track_ready]
set_input_delay {*}$core_edge -min 0 [get_ports track_ready]
set_output_delay {*}$core_edge -max 340 $track_outputs
set_output_delay {*}$core_edge -min 0 $track_outputs
set_input_delay {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1100 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# scan chains, a fifth of the shift period outside the block
# chains 0 to 36 run on clk and chain 37 on ahb_hclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 2000 [get_ports {scan_in[37]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$fabric_edge -max 2000 [get_ports {scan_out[37]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[37]}]

# scan_en is timed in this mode from the tester's edge, with a fifth of the
# shift period outside the block like the chain ports. it reaches registers
# and clock gates of both clocks, so it is timed against each.
set_input_delay {*}$core_edge -max 2000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports scan_en]

# clock domain crossings
# the shift clocks are treated as unrelated, as in functional mode. no chain
# crosses between them, but the functional crossings into the synchronizers
# stay in the netlist, so each is bounded by one destination period and its
# hold check is cut.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]

# asynchronous resets
# both reset ports are sampled by two-stage synchronizers. one shift period
# bounds the skew between the first stages, and hold is cut because the ports
# have no clock.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ahb_hresetn]
set_false_path -hold -from [get_ports ahb_hresetn]
