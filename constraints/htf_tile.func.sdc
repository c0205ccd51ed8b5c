# clocks
# the core period is that of the speed grade, 678 ps unless CORE_PERIOD gives another
set core_period 678
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# port environment, as the top drives and loads the tile pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# port budgets count from the mean clock arrival at the registers. the helper
# gives the plain clock until the flow sets ::clock_tree_built and reads this
# file again after clock tree synthesis.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# the top's tree places the tile registers level with its own, so both sides
# of a tile port count from the same edge. the budgets are half of the 678 ps
# grade and stay in picoseconds at the 625 ps grade, where the tile's side
# takes the difference. the top spends its part on clock to output, the wire
# from the register in the centre channel or to the one at the region edge,
# and the skew between the levels. the tile spends its part between the pin
# and its first or last register.

# spine, from top registers in the centre channel
set spine_inputs [get_ports {spine_*}]
set_input_delay {*}$core_edge -max 340 $spine_inputs
set_input_delay {*}$core_edge -min 0 $spine_inputs

# core reset, from the reset register of the nearest centre-channel spine
# stage. rst_n reaches the enables of every register with a reset, and behind
# the gated array the port registers clock about 30 ps before the mean, so
# the tile takes 40 ps of the top's half. the top met these pins with 117 ps
# or more to spare (run top-signoff-6).
set_input_delay {*}$core_edge -max 300 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# hit bus, to a top register at the region edge
set hit_outputs [get_ports {hit_*}]
set_output_delay {*}$core_edge -max 340 $hit_outputs
set_output_delay {*}$core_edge -min 0 $hit_outputs

# scan chain ends, which carry no data in this mode
set_input_delay {*}$core_edge -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# straps
# strap_first_column is tied at the top and never switches, and each of the
# eight copies has its own value, so case analysis cannot stand for it. its
# paths are bounded by 678 ps from the pin at either grade, and hold is cut
# because the pin has no clock.
set_max_delay -ignore_clock_latency 678 -from [get_ports {strap_*}]
set_false_path -hold -from [get_ports {strap_*}]
