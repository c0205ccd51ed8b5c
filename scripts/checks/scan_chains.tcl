set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]
source [file join $script_dir scan_trace.tcl]

# the simulation that follows gives the verdict of a good database
set ::silent_pass 1
run_check scan {
  read_layout [require_env CHECK_LAYOUT]
  set chains [trace_scan_chains scan_in scan_out]
  if {![llength $chains]} {
    error "no scan_in ports"
  }
  set output [open [require_env SCAN_CHAINS_FILE] w]
  table_row {6 8 12 8} {chain flops inversions blocks}
  foreach chain $chains {
    set index [dict get $chain index]
    foreach fault [dict get $chain faults] {
      fail "chain $index: $fault"
    }
    puts $output "$index [dict get $chain flops] [dict get $chain inversions] [join [dict get $chain blocks] " "]"
    table_row {6 8 12 8} [list $index [dict get $chain flops] [dict get $chain inversions] \
      [llength [dict get $chain blocks]]]
  }
  close $output
}
