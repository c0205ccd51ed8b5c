set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]

# each register name must still be declared in the tile RTL
proc rtl_declares {files name} {
  foreach file $files {
    set channel [open [require_file $file]]
    set text [read $channel]
    close $channel
    if {[regexp "\\m(logic|reg)\\M\[^;\]*\\m$name\\M" $text]} {
      return 1
    }
  }
  return 0
}

proc read_parasitics {spef} {
  if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    require_annotation [file tail $spef]
    return "SPEF [file tail $spef]"
  }
  source [require_file [require_env SET_RC_TCL]]
  set_wire_rc -clock -layer [optional_env CLOCK_WIRE_LAYER M5]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      extract_parasitics -ext_model_file [require_file [require_env RCX_RULES]]
      return "extracted from the routing"
    }
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

run_check cell_update {
  set registers [require_env CELL_REGISTERS]
  set rtl [glob -nocomplain [require_env CELL_RTL]]
  if {![llength $rtl]} {
    error "no RTL in $::env(CELL_RTL)"
  }
  foreach name $registers {
    if {![rtl_declares $rtl $name]} {
      error "no register $name in the RTL"
    }
  }

  foreach lib [require_env SLOW_LIB_FILES] {
    read_liberty [require_file $lib]
  }
  read_layout [require_env CHECK_LAYOUT]
  set ::clock_tree_built 1
  read_sdc [require_file [require_env CELL_SDC]]
  set_propagated_clock [all_clocks]
  set parasitics [read_parasitics [optional_env CELL_SPEF]]

  set cells {}
  foreach name $registers {
    set found [get_cells -quiet -regexp ".*\\.${name}(\\\[|\\$).*"]
    if {![llength $found]} {
      error "no instance of register $name in the layout"
    }
    lappend cells {*}$found
  }
  set endpoints [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  set ends [find_timing_paths -to $endpoints -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no timed path to the [llength $endpoints] register inputs"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]

  puts "worst path to a layer-map or flag register of [require_env DESIGN_NAME] at the slow corner"
  puts "[llength $cells] registers ([join $registers {, }]), parasitics $parasitics"
  set widths {56 28 6 10}
  table_row $widths {pin cell vt arrival}
  set mix [dict create RVT 0 LVT 0 SLVT 0 other 0]
  set seen {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set flavour [threshold_flavour $master]
    table_row $widths [list [get_full_name $pin] $master $flavour \
      [format %.1f [get_property $point arrival]]]
    if {[get_full_name $cell] ni $seen} {
      lappend seen [get_full_name $cell]
      dict incr mix $flavour
    }
  }
  set summary {}
  dict for {flavour count} $mix {
    if {$count} {
      lappend summary "$count $flavour"
    }
  }
  puts [format "slack %.1f ps, cells on the path: %s" $slack [join $summary {, }]]
  if {$slack < 0} {
    fail [format "slack %.1f ps at %s" $slack [get_full_name [get_property $end endpoint]]]
  }
}
