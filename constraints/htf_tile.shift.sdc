# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# port environment, as the top drives and loads the tile pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# functional ports keep their functional budgets
set spine_inputs [get_ports {spine_*}]
set hit_outputs [get_ports {hit_*}]
set_input_delay {*}$core_edge -max 340 $spine_inputs
set_input_delay {*}$core_edge -min 0 $spine_inputs
set_input_delay {*}$core_edge -max 300 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_output_delay {*}$core_edge -max 340 $hit_outputs
set_output_delay {*}$core_edge -min 0 $hit_outputs

# scan chains, which the top wires to its own scan ports on the south edge
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# scan_en is timed in this mode, with a fifth of the shift period outside
# the block like the chain ports
set_input_delay {*}$core_edge -max 2000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# straps
# strap_first_column is tied at the top and never switches, and each copy has
# its own value, so case analysis cannot stand for it. one shift period bounds
# its paths from the pin, and hold is cut because the pin has no clock.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {strap_*}]
set_false_path -hold -from [get_ports {strap_*}]
