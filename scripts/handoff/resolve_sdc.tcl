set script_dir [file dirname [info script]]
source [file join $script_dir .. checks common.tcl]
source [file join $script_dir slacks.tcl]

# OpenSTA counts a delay with a reference pin from the pin's late clock
# arrival for -max and its early one for -min, on inputs and outputs alike
proc resolve_line {line} {
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command value before pin after]} {
    if {[string match *-reference_pin* $line]} {
      error "unread reference pin in: $line"
    }
    return $line
  }
  if {[string match *-clock_fall* $line]} {
    error "a falling reference edge is not resolved: $line"
  }
  set bounds [regexp -all -inline -- {-(?:max|min)\M} $before]
  if {[llength $bounds] != 1} {
    error "the delay has no single -min or -max: $line"
  }
  set property [expr {[lindex $bounds 0] eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set arrival [get_property [get_pins $pin] $property]
  if {$arrival eq ""} {
    error "no clock arrival at $pin"
  }

  # an input is launched and an output captured that much later
  set resolved [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  lappend ::references $pin
  format "%s %.4f %s%s" $command $resolved $before $after
}

run_check sdc_resolve {
  set corner [require_env HANDOFF_CORNER]
  set constraints [require_file [require_env HANDOFF_SDC]]
  set output [require_env HANDOFF_SDC_OUT]
  set layout [require_file [require_env HANDOFF_LAYOUT]]
  set spef [require_file [require_env HANDOFF_SPEF]]

  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    read_liberty [require_file $lib]
  }
  read_layout $layout
  read_spef $spef
  require_annotation [file tail $spef]
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # worst slacks with the project's constraints, for the clean session
  set channel [open [require_env HANDOFF_SLACKS] w]
  puts $channel [port_slacks]
  close $channel

  # write, then put plain numbers for the reference arrivals
  set written $output.written
  write_sdc -digits 4 $written
  set channel [open $written]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  file delete $written
  set ::references {}
  set lines {}
  foreach line [split $text "\n"] {
    lappend lines [resolve_line $line]
  }
  set references [lsort -unique $::references]
  if {![llength $references]} {
    error "no port delay of $constraints counts from a register"
  }

  set channel [open $output w]
  puts $channel "# written by scripts/handoff/resolve_sdc.tcl from $constraints at $corner"
  puts $channel "# on [file tail $layout] with [file tail $spef] and clocks propagated"
  foreach pin $references {
    puts $channel [format "# port delays count from the clock at %s, %.4f late and %.4f early" $pin \
      [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
  }
  puts $channel [join $lines "\n"]
  close $channel
}
