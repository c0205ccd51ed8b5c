set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]

proc corner_libraries {corner} {
  set variable [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES TT TYP_LIB_FILES} $corner]
  set libraries {}
  foreach lib [require_env $variable] {
    # a block is read as its netlist here, never as its timing view
    if {![matches_any [file tail $lib] [optional_env CLOCK_BLOCKS htf_tile]*]} {
      lappend libraries [require_file $lib]
    }
  }
  return $libraries
}

# the first readable file of the candidates, a corner's own before a shared one
proc first_readable {candidates} {
  foreach file $candidates {
    if {[file readable $file]} {
      return $file
    }
  }
  return ""
}

proc read_parasitics {candidates {path ""}} {
  set spef [first_readable $candidates]
  if {$spef eq ""} {
    error "missing input [lindex $candidates 0]"
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  return $spef
}

set corner [require_env CLOCK_CORNER]
run_check clock_[string tolower $corner] {
  set clock [optional_env CLOCK_NAME clk]
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  set ::clock_tree_built 1

  # flat across the levels, or one level from its layout
  set top_netlist [optional_env CLOCK_TOP_NETLIST]
  if {$top_netlist ne ""} {
    set block_module [optional_env CLOCK_BLOCKS htf_tile]
    read_verilog [require_file [require_env CLOCK_BLOCK_NETLIST]]
    read_verilog [require_file $top_netlist]
    link_design [require_env DESIGN_NAME]
    set copies [get_cells -filter "ref_name == $block_module" *]
    if {![llength $copies]} {
      error "no copy of $block_module in the top netlist"
    }
    foreach copy $copies {
      read_parasitics [require_env CLOCK_BLOCK_SPEF] [get_full_name $copy]
    }
    read_parasitics [require_env CLOCK_TOP_SPEF]
    require_annotation "the SPEF of both levels"

    # the constraints find the mean clock arrival as they are read, so the
    # parasitics come first
    read_sdc [require_file [require_env CLOCK_SDC]]
    set source "flat, [llength $copies] copies of $block_module, SPEF at each level"
  } else {
    read_layout [require_env CHECK_LAYOUT]
    set spef [first_readable [optional_env CLOCK_TOP_SPEF]]
    if {$spef ne ""} {
      read_parasitics $spef
      require_annotation [file tail $spef]
      set source "[require_env DESIGN_NAME] alone, [file tail $spef]"
    } elseif {[optional_env CLOCK_ESTIMATE 0]} {
      source [require_file [require_env SET_RC_TCL]]
      set_wire_rc -clock -layer [optional_env CLOCK_WIRE_LAYER M5]
      estimate_parasitics -placement
      set source "[require_env DESIGN_NAME] alone, parasitics estimated from placement (dry run)"
    } else {
      error "missing input [lindex [optional_env CLOCK_TOP_SPEF SPEF] 0]"
    }
    read_sdc [require_file [require_env CLOCK_SDC]]
  }
  set_propagated_clock [all_clocks]

  # clock pins of the flops, macros aside
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no flop on clock $clock"
  }
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]

  # mean arrival of each level's flops, midway between early and late,
  # since the port budgets count from the mean over all of them
  set sums [dict create top {0.0 0} block {0.0 0}]
  foreach pin $pins {
    set level [expr {[string first / [get_full_name [get_cells -of_objects $pin]]] >= 0 ? "block" : "top"}]
    lassign [dict get $sums $level] total count
    set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict set sums $level [list [expr {$total + $middle}] [expr {$count + 1}]]
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]

  set period [get_property [get_clocks $clock] period]
  puts "clock $clock at $corner, period $period ps, $source"
  puts "[llength $pins] flops"
  set widths {28 12 10 8}
  table_row $widths {item ps limit result}
  set insertion_limit [require_env CLOCK_INSERTION_LIMIT]
  set skew_limit [require_env CLOCK_SKEW_LIMIT]
  set setup_floor [optional_env CLOCK_SETUP_FLOOR 0]
  set checks [list \
    "latest insertion" $latest "<= $insertion_limit" [expr {$latest <= $insertion_limit}] \
    "earliest insertion" $earliest "" 1 \
    "skew" $skew "<= $skew_limit" [expr {$skew <= $skew_limit}] \
    "setup slack" $setup ">= $setup_floor" [expr {$setup >= $setup_floor}] \
    "hold slack" $hold ">= 0" [expr {$hold >= 0}]]
  dict for {level sum} $sums {
    lassign $sum total count
    if {$count} {
      lappend checks "mean arrival, $level flops" [expr {$total / $count}] "" 1
    }
  }
  foreach {item value limit ok} $checks {
    set result [expr {$limit eq "" ? "report" : ($ok ? "ok" : "FAIL")}]
    table_row $widths [list $item [format %.1f $value] $limit $result]
    if {!$ok} {
      fail [format "%s %.1f ps at %s and %g ps" $item $value $corner $period]
    }
  }
  puts "latest at $latest_pin"
  puts "earliest at $earliest_pin"

  # worst paths, for the run record
  set paths [optional_env CLOCK_PATHS_REPORT]
  if {$paths ne ""} {
    report_checks -path_delay max -format end -group_path_count 30 -sort_by_slack > $paths
    report_checks -path_delay max -fields {slew cap fanout} >> $paths
    report_checks -path_delay min >> $paths
    foreach {label through} {outputs {track_valid track_last track_data*} inputs track_ready} {
      set ports [get_ports -quiet $through]
      if {[llength $ports]} {
        set out [open $paths a]
        puts $out "worst path through the track link's $label"
        close $out
        report_checks -path_delay max -through $ports >> $paths
      }
    }
  }
}
