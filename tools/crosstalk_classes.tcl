set script_dir [file dirname [info script]]
source [file join $script_dir .. scripts checks common.tcl]

# net classes, tried in this order on names without escapes. A net is
# traced back and forward through logic to registers, macro pins and ports,
# and their names and those of the module pins on the way are what the
# rules read. Scan and reset read only the ends behind buffers and
# inverters. A clock net has a pin of the clock network among its own loads.
set ::class_order {clock check scan_reset spine hit record tile other}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc net_class {ends} {
  dict with ends {}
  if {$clock_load} {
    return clock
  }

  # scan inputs beside functional loads do not make a scan net
  set functional [lmap name $sinks {
    if {[regexp {/(SI|SE)$} $name]} {
      continue
    }
    set name
  }]
  if {[llength $sinks] && ![llength $functional]} {
    return scan_reset
  }

  # a reset that only gates data on its way is not a reset net, so these
  # read the direct ends alone
  set direct_functional [lmap name $direct_sinks {
    if {[regexp {/(SI|SE)$} $name]} {
      continue
    }
    set name
  }]
  foreach name [concat $direct $direct_functional $module_pins] {
    if {[regexp {^(scan_|rst_n$|ahb_hresetn$)|^u_(core|fabric)_reset|(^|/)(scan_in|scan_out|scan_en|rst_n)(\[|$)} $name]} {
      return scan_reset
    }
  }
  foreach name [concat $sources $functional $module_pins] {
    if {[regexp {^(u_spine_west|g_spine_centre\[\d+\]\.u_spine)\.|(^|/)spine_} $name]} {
      return spine
    }
  }
  foreach name [concat $sources $functional $module_pins] {
    if {[regexp {^g_hit_(channel|entry)\[|(^|/)hit_(valid|last|data)} $name]} {
      return hit
    }
  }

  # lanes 0 to 3 to the west bus register, and that register to the refit
  set from_lane 0
  set from_bus 0
  foreach name $sources {
    if {[regexp {^u_back\.g_lane\[[0-3]\]\.} $name]} {
      set from_lane 1
    }
    if {[regexp {^u_back\.u_west_bus\.} $name]} {
      set from_bus 1
    }
  }
  foreach name $functional {
    if {($from_lane && [regexp {^u_back\.u_west_bus\.} $name]) || ($from_bus && [regexp {^u_back\.u_refit\.} $name])} {
      return record
    }
  }
  if {$inside_tile} {
    return tile
  }
  return other
}

# pins on the net and its parts at other levels, leaf cells and top ports
proc leaf_pins {net} {
  lmap pin [sta::net_connected_pins_sorted $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set pin
  }
}

proc driver_pins {net} {
  lmap pin [leaf_pins $net] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction ne "input" : $direction ne "output"} {
      continue
    }
    set pin
  }
}

# registers, clock gates, macros and ports end a trace, other cells are passed
proc is_stop {inst} {
  if {![dict exists $::stops $inst]} {
    set stop [expr {![llength [get_lib_cells -quiet -of_objects $inst]]}]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        set stop 1
        break
      }
    }
    dict set ::stops $inst $stop
  }
  dict get $::stops $inst
}
set ::stops {}

# the registers, macro pins and ports that feed the net and that it feeds,
# through logic of up to 10 levels
proc net_ends {net} {
  # direct ends are reached through buffers and inverters alone
  set sources {}
  set direct {}
  set front [lmap driver [driver_pins $net] {list $driver 1}]
  set seen {}
  for {set depth 0} {$depth < 10 && [llength $front] && [llength $sources] < 64} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry driver straight
      if {[get_property $driver is_port]} {
        lappend sources [plain_name [get_full_name $driver]]
        if {$straight} {
          lappend direct [plain_name [get_full_name $driver]]
        }
        continue
      }
      set inst [get_cells -of_objects $driver]
      if {[is_stop $inst]} {
        lappend sources [plain_name [get_full_name $inst]] [plain_name [get_full_name $driver]]
        if {$straight} {
          lappend direct [plain_name [get_full_name $inst]] [plain_name [get_full_name $driver]]
        }
        continue
      }
      set inputs [get_pins -of_objects $inst -filter "direction == input"]
      set single [expr {$straight && [llength $inputs] == 1}]
      foreach input $inputs {
        set wire [get_nets -quiet -of_objects $input]
        if {[llength $wire] && $wire ne "NULL" && ![dict exists $seen $wire]} {
          dict set seen $wire 1
          foreach other [driver_pins $wire] {
            lappend next [list $other $single]
          }
        }
      }
    }
    set front $next
  }

  set sinks {}
  set direct_sinks {}
  set module_pins {}
  set clock_load 0
  set inside_tile [expr {$::whole_block || [regexp {u_tile/} [plain_name [get_full_name $net]]]}]
  set front [list [list $net 1]]
  set seen {}
  for {set depth 0} {$depth < 10 && [llength $front] && [llength $sinks] < 256} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry wire straight
      foreach pin [sta::net_connected_pins_sorted $wire] {
        if {[get_property $pin is_hierarchical]} {
          lappend module_pins [plain_name [get_full_name $pin]]
        }
      }
      foreach pin [leaf_pins $wire] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_port]} {
          if {$direction eq "output"} {
            lappend sinks [plain_name [get_full_name $pin]]
            if {$straight} {
              lappend direct_sinks [plain_name [get_full_name $pin]]
            }
          }
          continue
        }
        if {$direction ne "input"} {
          continue
        }
        if {$depth == 0 && [get_property $pin is_clock]} {
          set clock_load 1
        }
        set inst [get_cells -of_objects $pin]
        if {[is_stop $inst]} {
          lappend sinks [plain_name [get_full_name $pin]]
          if {$straight} {
            lappend direct_sinks [plain_name [get_full_name $pin]]
          }
          continue
        }
        set single [expr {$straight && [llength [get_pins -of_objects $inst -filter "direction == input"]] == 1}]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          set next_wire [get_nets -quiet -of_objects $output]
          if {[llength $next_wire] && $next_wire ne "NULL" && ![dict exists $seen $next_wire]} {
            dict set seen $next_wire 1
            lappend next [list $next_wire $single]
          }
        }
      }
    }
    set front $next
  }
  dict create sources $sources sinks $sinks direct $direct direct_sinks $direct_sinks module_pins $module_pins \
    clock_load $clock_load inside_tile $inside_tile
}

# arrival windows at a pin as the timer holds them, early to late over
# both edges and every clock
proc arrival_window {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  set early ""
  set late ""
  foreach {- from to} [regexp -all -inline {([-\d.]+):([-\d.]+)} $text] {
    if {$early eq "" || $from < $early} {
      set early $from
    }
    if {$late eq "" || $to > $late} {
      set late $to
    }
  }
  list $early $late
}

proc net_window {net} {
  set driver [lindex [driver_pins $net] 0]
  if {$driver eq ""} {
    return {{} {}}
  }
  arrival_window $driver
}

# a net by its full name, whose copy's path may need its brackets escaped
proc find_net {name} {
  set net [get_nets -quiet $name]
  if {![llength $net] && [regexp {^(.*)/([^/]*)$} $name -> path local]} {
    set net [get_nets -quiet "[string map {[ \\[ ] \\]} $path]/$local"]
  }
  return $net
}

# wire and coupled capacitance of a net, and its neighbours by coupling
proc net_couplings {net} {
  sta::redirect_string_begin
  report_net_couplings $net
  set text [sta::redirect_string_end]
  if {![regexp {: ([\d.]+) fF, coupled ([\d.]+)} $text -> total coupled]} {
    error "no coupling sums for [get_full_name $net]: [string trim $text]"
  }
  set neighbours {}
  foreach line [lrange [split $text "\n"] 1 end] {
    if {[llength $line] == 2 && [string is double [lindex $line 1]]} {
      lappend neighbours [lindex $line 0] [lindex $line 1]
    }
  }
  list $total $coupled [lsort -real -decreasing -stride 2 -index 1 $neighbours]
}

proc clock_pin {pin} {
  if {$pin eq "NULL" || [get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc clock_arrival {pin side} {
  if {$pin eq "" || $pin eq "NULL"} {
    return 0
  }
  set value [get_property $pin arrival_${side}_rise]
  expr {[string is double -strict $value] ? $value : 0}
}

proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    # the property fails on some points of flat paths, so the object's own
    # arrival in seconds is taken there
    if {[catch {get_property $point arrival} arrival]} {
      set arrival [sta::time_sta_ui [$point arrival]]
    }
    lappend points [list [$point pin] [$point edge] $arrival]
  }
  return $points
}

# the same pins and edges with the terms off
proc replay {delay points} {
  set start [lindex $points 0 0]
  set through {}
  foreach point [lrange $points 1 end-1] {
    lassign $point pin edge
    lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $pin
  }
  lassign [lindex $points end] end end_edge
  set to [expr {$end_edge eq "^" ? "-rise_to" : "-fall_to"}]
  set found [find_timing_paths -path_delay $delay -from $start {*}$through $to $end]
  if {![llength $found]} {
    error "no path with the terms off from [get_full_name $start] to [get_full_name $end]"
  }
  lindex $found 0
}

proc timing_step {} {
  set corner [require_env CROSSTALK_CORNER]
  set flat [optional_env CROSSTALK_FLAT 0]
  set design [require_env DESIGN_NAME]
  set block [optional_env CROSSTALK_BLOCK htf_tile]
  set base [require_env CLASSES_BASE]
  set limit [optional_env CLASSES_ENDPOINTS 20000]
  set worst_count [optional_env CLASSES_WORST 5]
  set check [dict get {SS setup TT setup FF hold} $corner]
  set delay [dict get {setup max hold min} $check]
  set worse [dict get {setup 1 hold -1} $check]
  set ::whole_block [expr {$design eq $block}]

  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    if {$flat && [string match $block* [file tail $lib]]} {
      continue
    }
    read_liberty [require_file $lib]
  }
  set spef [require_file [require_env CROSSTALK_SPEF]]
  if {$flat} {
    set block_spef [require_file [require_env CROSSTALK_BLOCK_SPEF]]
    read_verilog [require_file [require_env CROSSTALK_BLOCK_NETLIST]]
    read_verilog [require_file [require_env CROSSTALK_NETLIST]]
    link_design $design
    set copies [get_cells -filter "ref_name == $block" *]
    if {![llength $copies]} {
      error "no copy of $block in the top netlist"
    }
    foreach copy $copies {
      read_spef -keep_capacitive_coupling -path [get_full_name $copy] $block_spef
    }
  } else {
    read_verilog [require_file [require_env CROSSTALK_NETLIST]]
    link_design $design
  }
  read_spef -keep_capacitive_coupling $spef
  require_annotation [file tail $spef]

  set ::clock_tree_built 1
  read_sdc [require_file [require_env CROSSTALK_SDC]]
  set_propagated_clock [all_clocks]
  set grade [require_env CORE_PERIOD]
  set period [get_property [get_clocks [optional_env CROSSTALK_CLOCK clk]] period]
  if {abs($period - $grade) > 0.001} {
    error "the constraints give a core period of $period ps, not the grade of $grade"
  }
  set_signoff_aim -coupling 2
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1

  # failing ends with the terms on. A level that meets with the terms can
  # be ranked all the same with CLASSES_SLACK_MAX above 0.
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $limit \
      -endpoint_path_count 1 -slack_max [optional_env CLASSES_SLACK_MAX 0]] {
    set points [path_points $path]
    set start [lindex $points 0 0]
    set end [lindex $points end 0]
    set launch [clock_pin $start]
    set capture [get_property $path endpoint_clock_pin]
    lappend ends [dict create path_end [get_full_name $end] start [get_full_name $start] points $points \
      slack [get_property $path slack] required [get_property $path required] \
      launch $launch capture $capture \
      launch_on [clock_arrival $launch [expr {$check eq "setup" ? "max" : "min"}]] \
      capture_on [clock_arrival $capture [expr {$check eq "setup" ? "min" : "max"}]]]
  }
  if {[llength $ends] >= $limit} {
    error "$limit failing ends or more; raise CLASSES_ENDPOINTS"
  }
  puts "crosstalk classes: [llength $ends] failing $check ends with the terms on, [clock seconds]"

  # classes of the nets on the failing paths
  set net_data {}
  foreach item $ends {
    foreach point [dict get $item points] {
      set pin [lindex $point 0]
      if {!([get_property $pin is_port] && [get_property $pin direction] eq "input")
          && [get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $net_data $name]} {
        dict set net_data $name class [net_class [net_ends $net]]
      }
    }
  }

  # the same paths with the terms off
  puts "crosstalk classes: [dict size $net_data] nets classed, [clock seconds]"
  set_signoff_parts -crosstalk_terms 0
  set stage_rows {}
  set end_rows {}
  foreach item $ends {
    dict with item {}
    set off [replay $delay $points]
    set off_points [path_points $off]
    set launch_off [clock_arrival $launch [expr {$check eq "setup" ? "max" : "min"}]]
    set capture_off [clock_arrival $capture [expr {$check eq "setup" ? "min" : "max"}]]
    set clock_delta [expr {$worse * (($launch_on - $launch_off) - ($capture_on - $capture_off))}]
    set cause clock
    set cause_delta $clock_delta
    set cause_net ""
    set cause_pin ""
    set count [llength $points]
    for {set index 0} {$index < $count - 1} {incr index} {
      set pin [lindex $points $index 0]
      if {!($index == 0 || [get_property $pin direction] eq "output")} {
        continue
      }
      set before [expr {$index == 0 ? 0 : $index - 1}]
      set on_delay [expr {[lindex $points $index+1 2] - [lindex $points $before 2]}]
      set off_delay [expr {[lindex $off_points $index+1 2] - [lindex $off_points $before 2]}]
      if {$index == 0} {
        # the launching clock is counted apart
        set on_delay [expr {$on_delay + [lindex $points 0 2] - $launch_on}]
        set off_delay [expr {$off_delay + [lindex $off_points 0 2] - $launch_off}]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
      set name [get_full_name $net]
      set class [dict get $net_data $name class]
      set delta [expr {$on_delay - $off_delay}]
      lappend stage_rows [list $path_end $index [get_full_name $pin] $name $class $on_delay $off_delay $delta $net]
      if {$worse * $delta > $cause_delta} {
        set cause $class
        set cause_delta [expr {$worse * $delta}]
        set cause_net $name
        set cause_pin [get_full_name $pin]
      }
    }
    # what the terms do to the setup or hold time at the end itself
    set off_slack [get_property $off slack]
    set data_delta [expr {$worse * (([lindex $points end 2] - $launch_on) - ([lindex $off_points end 2] - $launch_off))}]
    set check_delta [expr {$off_slack - $slack - $data_delta - $clock_delta}]
    if {$check_delta > $cause_delta} {
      set cause check
      set cause_delta $check_delta
      set cause_net ""
      set cause_pin [get_full_name $end]
    }
    set end_net [get_nets -quiet -of_objects [lindex $points end-1 0]]
    set end_class [expr {[llength $end_net] && $end_net ne "NULL" ? [dict get $net_data [get_full_name $end_net] class] : "other"}]
    lappend end_rows [list $path_end $start $slack $off_slack $cause $cause_delta $clock_delta \
      $cause_net $cause_pin $data_delta $check_delta $end_class]
  }

  # the worst stages of each class, by what the terms add to them
  puts "crosstalk classes: [llength $end_rows] paths with the terms off, [clock seconds]"
  set_signoff_parts -crosstalk_terms 1
  set worst {}
  set ranked [lmap row $stage_rows {list [expr {$worse * [lindex $row 7]}] $row}]
  foreach row [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}] {
    lassign $row path_end index pin name class
    if {[dict exists $worst $class] && ([llength [dict get $worst $class]] >= $worst_count
        || $name in [lmap entry [dict get $worst $class] {lindex $entry 3}])} {
      continue
    }
    dict lappend worst $class $row
  }
  set channel [open $base.worst.tsv w]
  dict for {class rows} $worst {
    foreach row $rows {
      lassign $row path_end name_pin pin name - on_delay off_delay delta net
      lassign [net_couplings $net] total coupled neighbours
      lassign [net_window $net] early late
      set near {}
      foreach {other value} [lrange $neighbours 0 5] {
        set other_net [find_net $other]
        if {![llength $other_net]} {
          lappend near [list $other $value {} {} unknown]
          continue
        }
        lassign [net_window $other_net] other_early other_late
        if {$other_early eq "" || $early eq ""} {
          set overlap unknown
        } else {
          set overlap [expr {$other_early <= $late && $other_late >= $early ? "yes" : "no"}]
        }
        lappend near [list [get_full_name $other_net] $value $other_early $other_late $overlap]
      }
      puts $channel [join [list $class $name $pin $path_end [format %.2f $on_delay] [format %.2f $off_delay] \
        [format %.2f [expr {$worse * $delta}]] [format %.3f $total] [format %.3f $coupled] $early $late \
        [join [lmap entry $near {join $entry ,}] {;}]] "\t"]
    }
  }
  close $channel
  set channel [open $base.ends.tsv w]
  foreach row $end_rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}

# straight pieces of a routed wire as layer and end points
proc wire_segments {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

# routed length and layers of the listed nets in one final DEF, with the
# prefix that the timer puts before its nets (the copy's path, or none)
proc wires_step {} {
  set base [require_env CLASSES_BASE]
  set layout [require_env CLASSES_LAYOUT]
  set inside [optional_env CLASSES_INSIDE 0]
  read_layout $layout
  set block [ord::get_db_block]
  set channel [open $base.worst.tsv]
  set names {}
  while {[gets $channel line] >= 0} {
    set name [plain_name [lindex [split $line "\t"] 1]]
    set local [regsub {^.*u_tile/} $name {}]
    if {($local ne $name) == $inside} {
      lappend names $name $local
    }
  }
  close $channel
  set output [open $base.wires.[file rootname [file tail $layout]].tsv w]
  foreach {name local} $names {
    set net [$block findNet $local]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $local]]
    }
    if {$net eq "NULL"} {
      error "net $local not in $layout"
    }
    set wire [$net getWire]
    set lengths {}
    if {$wire ne "NULL"} {
      foreach segment [wire_segments $wire] {
        lassign $segment layer x1 y1 x2 y2
        dict incr lengths [$layer getName] [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
    }
    set total 0
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
      set microns [microns [dict get $lengths $layer]]
      set total [expr {$total + $microns}]
      lappend parts [format "%s %.1f" $layer $microns]
    }
    puts $output [join [list $name [format %.1f $total] [join $parts ,]] "\t"]
  }
  close $output
}

proc read_tsv {path} {
  set rows {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lappend rows [split $line "\t"]
  }
  close $channel
  return $rows
}

proc report_step {} {
  set base [require_env CLASSES_BASE]
  set check [dict get {SS setup TT setup FF hold} [require_env CROSSTALK_CORNER]]
  set wires {}
  foreach path [glob -nocomplain $base.wires.*.tsv] {
    foreach row [read_tsv $path] {
      dict set wires [lindex $row 0] [lrange $row 1 end]
    }
  }
  set ends [read_tsv $base.ends.tsv]
  set channel [open $base.txt w]
  puts $channel "crosstalk classes of [require_env CROSSTALK_LEVEL] at [require_env CROSSTALK_CORNER],\
    grade [require_env CORE_PERIOD] ps, run [require_env CROSSTALK_RUN_NAME], $check with the terms on[expr {
    [optional_env CLASSES_SLACK_MAX 0] != 0 ? ", ends under [optional_env CLASSES_SLACK_MAX] ps counted as failing" : ""}]"
  puts $channel ""
  puts $channel [format "%-11s %9s %10s %10s %10s" class endpoints worst_ps worst_off mean_cause]
  foreach class $::class_order {
    set count 0
    set slack ""
    set off ""
    set sum 0
    foreach row $ends {
      lassign $row - - on_slack off_slack cause cause_delta
      if {$cause ne $class} {
        continue
      }
      incr count
      set sum [expr {$sum + $cause_delta}]
      if {$slack eq "" || $on_slack < $slack} {
        set slack $on_slack
        set off $off_slack
      }
    }
    if {$count} {
      puts $channel [format "%-11s %9d %10.2f %10.2f %10.2f" $class $count $slack $off [expr {$sum / $count}]]
    } else {
      puts $channel [format "%-11s %9d %10s %10s %10s" $class 0 - - -]
    }
  }
  puts $channel ""
  puts $channel "the same ends by the class of the net into the end, and the mean loss in ps"
  puts $channel [format "%-11s %9s %10s %9s %9s %9s" class endpoints worst_ps data clock check]
  foreach class $::class_order {
    set count 0
    set slack ""
    set sums {0 0 0}
    foreach row $ends {
      lassign $row - - on_slack - - - clock_delta - - data_delta check_delta end_class
      if {$end_class ne $class} {
        continue
      }
      incr count
      set sums [list [expr {[lindex $sums 0] + $data_delta}] [expr {[lindex $sums 1] + $clock_delta}] \
        [expr {[lindex $sums 2] + $check_delta}]]
      if {$slack eq "" || $on_slack < $slack} {
        set slack $on_slack
      }
    }
    if {$count} {
      puts $channel [format "%-11s %9d %10.2f %9.2f %9.2f %9.2f" $class $count $slack \
        {*}[lmap sum $sums {expr {$sum / $count}}]]
    }
  }
  puts $channel ""
  puts $channel "ends of the class other by their module"
  set modules {}
  foreach row $ends {
    lassign $row path_end - - - cause
    if {$cause eq "other"} {
      set module [join [lrange [split [regsub {\$.*$|/[^/]*$} [plain_name $path_end] {}] .] 0 1] .]
      dict incr modules [regsub -all {\[\d+\]} $module {[*]}]
    }
  }
  foreach {module count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $modules] 0 19] {
    puts $channel [format "  %-40s %6d" $module $count]
  }
  puts $channel ""
  puts $channel "worst stages by class: delay with the terms on and off, its delta, the\
    net's wire and coupled capacitance in fF, routed length in um and layers, and\
    its largest neighbours in fF with their arrival windows in ps"
  foreach row [read_tsv $base.worst.tsv] {
    lassign $row class name pin path_end on off delta total coupled early late near
    set wire [expr {[dict exists $wires [plain_name $name]] ? [dict get $wires [plain_name $name]] : {unread unread}}]
    puts $channel ""
    puts $channel "$class  [plain_name $name]  driver [plain_name $pin]  end [plain_name $path_end]"
    puts $channel [format "  on %.2f  off %.2f  delta %.2f ps  cap %.2f fF  coupled %.2f (%.0f%%)  length %s um  %s" \
      $on $off $delta $total $coupled [expr {$total > 0 ? 100.0 * $coupled / $total : 0}] \
      [lindex $wire 0] [lindex $wire 1]]
    puts $channel "  window $early to $late"
    foreach entry [split $near ";"] {
      lassign [split $entry ,] other value other_early other_late overlap
      puts $channel [format "    %-60s %7.3f  %s to %s  overlap %s" [plain_name $other] $value $other_early \
        $other_late $overlap]
    }
  }
  close $channel
  puts "crosstalk classes: [file tail $base].txt"
}

set step [require_env CLASSES_STEP]
run_check crosstalk_classes_$step [list ${step}_step]
