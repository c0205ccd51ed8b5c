set script_dir [file dirname [info script]]
source [file join $script_dir .. checks common.tcl]

# scan_en in shift mode: the worst setup and hold slack of the paths from
# the pin, and the time that the block needs from the pin to every scan
# flop and clock gate, which is the shift period less the input budget and
# the setup slack
set corner [require_env HANDOFF_CORNER]
run_check scan_enable_[string tolower $corner] {
  set ::clock_tree_built 1
  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    read_liberty [require_file $lib]
  }
  read_verilog [require_file [require_env HANDOFF_NETLIST]]
  link_design [require_env DESIGN_NAME]
  read_sdc [require_file [require_env HANDOFF_SDC]]
  read_spef [require_file [require_env HANDOFF_SPEF]]
  require_annotation [file tail $::env(HANDOFF_SPEF)]
  set_propagated_clock [all_clocks]

  # a search frees the path ends of the one before, so each is read at once
  set enable [get_ports scan_en]
  set worst {}
  foreach delay {max min} {
    set ends [find_timing_paths -from $enable -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      error "no timed path from scan_en"
    }
    set end [lindex $ends 0]
    lappend worst [get_property $end slack] [get_full_name [get_property $end endpoint]]
  }
  lassign $worst setup_slack setup_end hold_slack hold_end
  set period [get_property [get_clocks clk] period]
  set budget [require_env HANDOFF_ENABLE_BUDGET]
  puts [format "scan_en %s setup %.1f ps at %s, hold %.1f ps at %s, settles in %.1f ps of the %.0f ps period" \
    $corner $setup_slack $setup_end $hold_slack $hold_end \
    [expr {$period - $budget - $setup_slack}] $period]
}
