set script_dir [file dirname [info script]]
source [file join $script_dir .. checks common.tcl]
source [file join $script_dir read_top.tcl]
source [file join $script_dir path_parts.tcl]

# flat over both levels: the core clock at each tile copy's pin, and the
# worst setup path with both ends in one copy
set corner [require_env HANDOFF_CORNER]
run_check tile_path_[string tolower $corner] {
  set copies [lsort -dictionary [lmap copy [read_top $corner 1] {get_full_name $copy}]]
  set clock [get_clocks [optional_env HANDOFF_CLOCK clk]]

  # clock at each copy's pin
  set clock_pin [optional_env HANDOFF_BLOCK_CLOCK_PIN clk]
  set pin_clock {}
  foreach copy $copies {
    set pin [get_pins -quiet $copy/$clock_pin]
    if {![llength $pin]} {
      error "$copy has no pin $clock_pin"
    }
    set values {}
    foreach property {arrival_max_rise arrival_min_rise slew_max_rise} {
      set value [get_property $pin $property]
      if {$value eq ""} {
        error "no clock at $copy/$clock_pin"
      }
      lappend values $value
    }
    dict set pin_clock $copy $values
    puts [format "pin %s %s late %.3f early %.3f slew %.3f" $corner $copy {*}$values]
  }

  # registers of the copies
  set starts {}
  set ends {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[lindex [split [get_full_name $pin] /] 0] in $copies} {
      lappend starts $pin
    }
  }
  foreach pin [all_registers -edge_triggered -data_pins -clock $clock] {
    if {[lindex [split [get_full_name $pin] /] 0] in $copies} {
      lappend ends $pin
    }
  }
  if {![llength $starts] || ![llength $ends]} {
    error "no register of the copies on clock [get_name $clock]"
  }

  # a path from one copy into another crosses the top, so it is passed over
  set found {}
  set count [optional_env HANDOFF_PATH_SEARCH 200]
  foreach path [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set first [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    set last [get_full_name [get_property $path endpoint]]
    set copy [lindex [split $first /] 0]
    if {$copy eq [lindex [split $last /] 0]} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    error "none of the $count worst paths into the copies stays within one copy"
  }

  set prefix $copy/
  set start [get_cells -of_objects [get_property [lindex [get_property $found points] 0] pin]]
  set end_pin [get_property $found endpoint]
  puts [format "path %s copy %s launch %s capture %s" $corner $copy \
    [strip_prefix [get_full_name $start] $prefix] [strip_prefix [get_full_name $end_pin] $prefix]]
  set selection [list -from [clock_pin_of $start]]
  foreach point [lrange [get_property $found points] 1 end-1] {
    lappend selection -through [get_property $point pin]
  }
  lappend selection -to $end_pin
  report_path_parts "$corner flat" $selection $prefix [dict get $pin_clock $copy]
}
