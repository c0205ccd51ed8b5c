set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# libraries, slow corner
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
set_reset_inputs $::env(RESET_PORT)

# registers pair by name with the RTL and keep their polarity, so
# equivalence and sign-off see every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(FLOW_SDC)

# instantiated clock gates stay, also where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELL)"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(DESIGN_NAME).v
