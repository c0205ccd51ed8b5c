source [file join [file dirname [info script]] common.tcl]

# Each reset port clears its synchronizers at once, and the domain's
# registers take the cleared output as their synchronous reset. The timer
# follows preset and clear arcs only when told to, so sign-off times these
# ports up to the synchronizers alone. Here the arcs are on, and the latest
# arrival from each port through its synchronizer's output is held to the
# bound that the specification gives.
sta::set_preset_clr_arcs_enabled 1

proc end_arrival {end} {
  get_property [lindex [get_property $end points] end] arrival
}

proc end_name {end} {
  get_full_name [get_property $end endpoint]
}

# the latest arrival from a port through its synchronizer's output
proc check_synchronizer {port sync bound} {
  set output [get_pins -quiet $sync.rst_n*/QN]
  if {[llength $output] != 1} {
    error "no single output of $sync"
  }
  set ends [find_timing_paths -from [get_ports $port] -through $output -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no timed path from $port through $sync"
  }
  set latest ""
  foreach end $ends {
    set arrival [end_arrival $end]
    if {$latest eq "" || $arrival > $latest_arrival} {
      set latest $end
      set latest_arrival $arrival
    }
  }
  set name [end_name $latest]
  puts [format "%-12s %-26s %5d ends, latest %7.1f ps at %s, bound %s ps" \
    $port $sync [llength $ends] $latest_arrival $name $bound]
  if {$latest_arrival > $bound} {
    fail "$port through $sync reaches $name at [format %.1f $latest_arrival] ps, over $bound ps"
  }
}

# the arrival from a port at one pin or port that the specification names
proc check_end {port target bound} {
  set to [get_pins -quiet $target]
  if {![llength $to]} {
    set to [get_ports -quiet $target]
  }
  if {![llength $to]} {
    error "no pin or port $target"
  }
  set ends [find_timing_paths -from [get_ports $port] -to $to -path_delay max -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no timed path from $port to $target"
  }
  set name [end_name [lindex $ends 0]]
  set arrival [end_arrival [lindex $ends 0]]
  puts [format "%-12s to %-58s %7.1f ps, bound %s ps" $port $name $arrival $bound]
  if {$arrival > $bound} {
    fail "$port reaches $name at [format %.1f $arrival] ps, over $bound ps"
  }
}

run_check reset_assertion {
  set ::clock_tree_built 1
  foreach lib [require_env SLOW_LIB_FILES] {
    read_liberty [require_file $lib]
  }
  read_verilog [require_file [require_env RESET_NETLIST]]
  link_design [require_env DESIGN_NAME]
  read_sdc [require_file [require_env RESET_SDC]]
  read_spef [require_file [require_env RESET_SPEF]]
  require_annotation [file tail $::env(RESET_SPEF)]
  set_propagated_clock [all_clocks]

  set lines {}
  set file [open [require_file [require_env RESET_BOUNDS]]]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni {synchronizer end}} {
      error "unread line of the bounds: $line"
    }
    lappend lines $line
  }
  close $file
  if {![llength $lines]} {
    error "no bound in $::env(RESET_BOUNDS)"
  }

  foreach line $lines {
    lassign $line kind port target bound
    if {$kind eq "synchronizer"} {
      check_synchronizer $port $target $bound
    } else {
      check_end $port $target $bound
    }
  }
}
