set script_dir [file dirname [info script]]
source [file join $script_dir .. checks common.tcl]
source [file join $script_dir path_parts.tcl]

# the tile alone with its own constraints and SPEF: the clock that they
# give at the tile's pin, and the path that flat timing found, by the same
# registers and gates
set corner [require_env HANDOFF_CORNER]
run_check tile_alone_[string tolower $corner] {
  set flat_log [require_file [require_env HANDOFF_PATH_LOG]]
  set channel [open $flat_log]
  set text [read $channel]
  close $channel
  if {![regexp -line "^CHECK tile_path_[string tolower $corner] PASS$" $text]} {
    error "$flat_log has no passing flat session"
  }
  if {![regexp -line "^path $corner copy (\\S+) launch (\\S+) capture (\\S+)$" $text -> copy launch capture]} {
    error "no path in $flat_log"
  }
  set route [regexp -all -inline -line "^stage $corner flat (\\S+) \\S+ -?\[\\d.\]+$" $text]
  set route [lmap {line pin} $route {set pin}]
  if {[llength $route] < 3} {
    error "no stages of the path in $flat_log"
  }

  set block [optional_env HANDOFF_BLOCK htf_tile]
  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    if {![string match $block* [file tail $lib]]} {
      read_liberty [require_file $lib]
    }
  }
  read_verilog [require_file [require_env HANDOFF_BLOCK_NETLIST]]
  link_design $block
  set spef [require_file [require_env HANDOFF_BLOCK_SPEF]]
  read_spef $spef
  require_annotation [file tail $spef]
  set ::clock_tree_built 1
  read_sdc [require_file [require_env HANDOFF_BLOCK_SDC]]
  set_propagated_clock [all_clocks]

  # clock at the pin, read at the loads of its net
  set port [get_ports -quiet [optional_env HANDOFF_BLOCK_CLOCK_PIN clk]]
  if {![llength $port]} {
    error "$block has no clock port"
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {![llength $loads]} {
    error "the clock port of $block drives nothing"
  }
  set late -1e9
  set early 1e9
  set slew 0
  foreach load $loads {
    set late [expr {max($late, [get_property $load arrival_max_rise])}]
    set early [expr {min($early, [get_property $load arrival_min_rise])}]
    set slew [expr {max($slew, [get_property $load slew_max_rise])}]
  }
  puts [format "pin %s alone late %.3f early %.3f slew %.3f" $corner $late $early $slew]
  puts [format "port %s alone slew %.3f" $corner [get_property $port slew_max_rise]]

  # the route of the flat path, then the worst between the same registers
  set start [get_cells -quiet $launch]
  set end_pin [get_pins -quiet $capture]
  if {![llength $start] || ![llength $end_pin]} {
    error "$launch or $capture is not in $block"
  }
  set selection [list -from [clock_pin_of $start]]
  foreach pin [lrange $route 2 end-1] {
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
      error "$pin of the flat path is not in $block"
    }
    lappend selection -through $object
  }
  lappend selection -to $end_pin
  report_path_parts "$corner alone" $selection "" [list $late $early $slew]
  set paths [find_timing_paths -path_delay max -from [clock_pin_of $start] -to $end_pin]
  if {[llength $paths] != 1} {
    error "no path from $launch to $capture"
  }
  puts [format "between %s alone %.3f" $corner [get_property [lindex $paths 0] slack]]
  puts [format "worst %s alone %.3f" $corner [worst_slack -max]]
}
