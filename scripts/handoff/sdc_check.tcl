set script_dir [file dirname [info script]]
source [file join $script_dir .. checks common.tcl]
source [file join $script_dir slacks.tcl]

# the handed-off SDC may lean on nothing outside itself
proc require_plain {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach pattern {signoff at_mean_arrival mean_clock_arrival -reference_pin SDC_READ_DIR} {
    if {[string first $pattern $text] >= 0} {
      error "[file tail $sdc] still names $pattern"
    }
  }
  if {[regexp -line {^\s*source\M} $text]} {
    error "[file tail $sdc] sources another file"
  }
}

set corner [require_env HANDOFF_CORNER]
run_check sdc_[string tolower $corner] {
  set sdc [require_file [require_env HANDOFF_SDC_OUT]]
  require_plain $sdc
  if {[info exists ::env(SDC_READ_DIR)]} {
    error "SDC_READ_DIR is set in a session that must run without it"
  }
  set channel [open [require_file [require_env HANDOFF_SLACKS]]]
  set original [read $channel]
  close $channel

  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    read_liberty [require_file $lib]
  }
  read_verilog [require_file [require_env HANDOFF_NETLIST]]
  link_design [require_env DESIGN_NAME]
  set spef [require_file [require_env HANDOFF_SPEF]]
  read_spef $spef
  require_annotation [file tail $spef]
  read_sdc $sdc
  set resolved [port_slacks]

  # every worst slack must agree, to the rounding of the written delays
  set tolerance [optional_env HANDOFF_SLACK_TOLERANCE 0.05]
  puts "[require_env DESIGN_NAME] [file tail $sdc] at $corner, worst slack in ps"
  set widths {14 10 10 8}
  table_row $widths {path original resolved result}
  dict for {item before} $original {
    set after [dict get $resolved $item]
    if {$before eq "none" || $after eq "none"} {
      set ok [expr {$before eq $after}]
    } else {
      set ok [expr {abs($after - $before) <= $tolerance}]
    }
    table_row $widths [list $item $before $after [expr {$ok ? "ok" : "FAIL"}]]
    if {!$ok} {
      fail "$item slack $after ps with [file tail $sdc], $before ps with the project's constraints"
    }
  }
}
