set script_dir [file dirname [info script]]
source [file join $script_dir checks common.tcl]

# leakage of every cell at the leakage corner, in pW, from the Liberty text:
# the state-free groups where the cell has them, else the mean over states
proc read_leakage {files} {
  set leakage [dict create]
  foreach path $files {
    set channel [open [require_file $path] rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
      set data [zlib gunzip $data]
    }
    set text [encoding convertfrom utf-8 $data]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $starts [expr {2 * $index + 1}]] first last
      set name [string range $text $first $last]
      set from [lindex $starts [expr {2 * $index}] 1]
      set to [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
      set body [string range $text $from $to]
      if {[regexp {cell_leakage_power\s*:\s*([-0-9.eE+]+)} $body -> value]} {
        dict set leakage $name $value
        continue
      }
      set plain 0.0
      set found 0
      set states [dict create]
      foreach {group inner} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
        if {![regexp {value\s*:\s*([-0-9.eE+]+)} $inner -> value]} {
          continue
        }
        if {[regexp {when\s*:\s*"([^"]*)"} $inner -> when]} {
          dict set states $when [expr {[dict exists $states $when] ? [dict get $states $when] + $value : $value}]
        } else {
          set plain [expr {$plain + $value}]
          incr found
        }
      }
      if {$found} {
        dict set leakage $name $plain
      } elseif {[dict size $states]} {
        set sum 0.0
        dict for {when value} $states {
          set sum [expr {$sum + $value}]
        }
        dict set leakage $name [expr {$sum / [dict size $states]}]
      }
    }
  }
  if {![dict size $leakage]} {
    error "no leakage read from the Liberty files"
  }
  return $leakage
}

proc is_port {name} {
  expr {[string first / $name] < 0}
}

proc endpoint_object {name} {
  if {[is_port $name]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc worst_slack {endpoint} {
  set paths [find_timing_paths -to [endpoint_object $endpoint] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no timed path to $endpoint"
  }
  get_property [lindex $paths 0] slack
}

# standard cells on the data path, launch and capture registers included
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[is_port [get_full_name $pin]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

proc faster_twin {master} {
  set from [expr {$::target eq "SL" ? "(R|L)" : "R"}]
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$::target" twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

# swap in memory; returns the old masters and the leakage added
proc swap_to_faster {cells} {
  set undo {}
  set added 0.0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set twin [faster_twin $master]
    if {$twin eq ""} {
      continue
    }
    foreach name [list $master $twin] {
      if {![dict exists $::leakage $name]} {
        error "no leakage for $name"
      }
    }
    set added [expr {$added + [dict get $::leakage $twin] - [dict get $::leakage $master]}]
    lappend undo $inst $master
    if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
      error "cannot swap [$inst getName] to $twin"
    }
  }
  return [list $undo $added]
}

proc swap_back {undo} {
  foreach {inst master} $undo {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

proc mix {cells} {
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  foreach inst $cells {
    dict incr counts [threshold_flavour [[$inst getMaster] getName]]
  }
  format "%d/%d/%d" [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT]
}

proc class_slack {endpoints} {
  set worst ""
  foreach endpoint $endpoints {
    set slack [worst_slack $endpoint]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc design_slack {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc sorted_paths {paths count} {
  set keyed {}
  foreach path $paths {
    lappend keyed [list [get_property $path slack] $path]
  }
  set chosen {}
  set seen {}
  foreach item [lsort -real -index 0 $keyed] {
    set path [lindex $item 1]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint in $seen} {
      continue
    }
    lappend seen $endpoint
    lappend chosen $path
    if {[llength $chosen] == $count} {
      break
    }
  }
  return $chosen
}

set status [catch {
  set design [require_env DESIGN_NAME]
  set count [optional_env VT_PATHS 10]
  set ::target [optional_env VT_TARGET SL]
  if {$::target ni {SL L}} {
    error "VT_TARGET must be SL or L"
  }
  set period [optional_env CORE_PERIOD 678]
  set limit {}
  if {[optional_env VT_SLACK_MAX] ne ""} {
    set limit [list -slack_max $::env(VT_SLACK_MAX)]
  }

  # slow corner for timing, typical for leakage
  foreach lib [require_env SLOW_LIB_FILES] {
    read_liberty [require_file $lib]
  }
  set ::leakage [read_leakage [require_env TYP_LIB_FILES]]
  read_layout [require_env VT_LAYOUT]
  set ::clock_tree_built 1
  read_sdc [require_file [require_env VT_SDC]]
  set_propagated_clock [all_clocks]
  set spef [require_file [require_env VT_SPEF]]
  read_spef $spef
  require_annotation [file tail $spef]

  # path classes, by endpoint
  set update_cells [get_cells -quiet -regexp {.*\.(layer_map|flag)(\[|\$).*}]
  set refit_cells [get_cells -quiet -regexp {u_back\.u_refit\..*}]
  set classes [dict create]
  foreach {class cells} [list cell_update $update_cells refit $refit_cells] {
    if {[llength $cells]} {
      set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
      dict set classes $class [find_timing_paths -to $pins -path_delay max {*}$limit \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    }
  }
  set update_ends {}
  foreach pin [get_pins -quiet -of_objects $update_cells -filter "lib_pin_name == D"] {
    lappend update_ends [get_full_name $pin]
  }
  set refit_ends {}
  foreach pin [get_pins -quiet -of_objects $refit_cells -filter "lib_pin_name == D"] {
    lappend refit_ends [get_full_name $pin]
  }
  set named [dict create]
  foreach end [concat $update_ends $refit_ends] {
    dict set named $end 1
  }
  set updates [dict create]
  foreach end $update_ends {
    dict set updates $end 1
  }
  set refits [dict create]
  foreach end $refit_ends {
    dict set refits $end 1
  }
  set port_paths [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay max {*}$limit -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] \
    [find_timing_paths -to [all_outputs] -path_delay max {*}$limit -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]]
  set kept {}
  foreach path $port_paths {
    if {![dict exists $named [get_full_name [get_property $path endpoint]]]} {
      lappend kept $path
    }
  }
  dict set classes ports [sorted_paths $kept $count]
  set rest {}
  foreach path [find_timing_paths -path_delay max {*}$limit -group_path_count [expr {40 * $count}] \
      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![is_port $start] && ![is_port $end] && ![dict exists $named $end]} {
      lappend rest $path
    }
  }
  dict set classes rest [sorted_paths $rest $count]

  # failing endpoints of each class
  set failing [dict create cell_update 0 refit 0 ports 0 rest 0]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $updates $end]} {
      dict incr failing cell_update
    } elseif {[dict exists $refits $end]} {
      dict incr failing refit
    } elseif {[is_port $start] || [is_port $end]} {
      dict incr failing ports
    } else {
      dict incr failing rest
    }
  }

  puts "swap to [threshold_flavour _$::target] of the worst setup paths of $design at SS, period $period ps, leakage at the typical corner"
  puts "layout [file tail $::env(VT_LAYOUT)], parasitics [file tail $spef]"
  set widths {12 4 60 9 14 7 9 9 8 10}
  set summary {}
  dict for {class paths} $classes {
    puts ""
    table_row $widths {class rank endpoint slack R/L/SL swapped after gain cells leak_nW}
    set endpoints {}
    set union {}
    set rank 0
    foreach path $paths {
      incr rank
      set endpoint [get_full_name [get_property $path endpoint]]
      lappend endpoints $endpoint
      set before [get_property $path slack]
      set cells [path_cells $path]
      set mix [mix $cells]
      foreach inst $cells {
        if {$inst ni $union} {
          lappend union $inst
        }
      }
      lassign [swap_to_faster $cells] undo added
      set after [worst_slack $endpoint]
      swap_back $undo
      table_row $widths [list $class $rank $endpoint [format %.1f $before] $mix \
        [expr {[llength $undo] / 2}] [format %.1f $after] [format %+.1f [expr {$after - $before}]] \
        [llength $cells] [format %.1f [expr {$added / 1000.0}]]]
    }
    if {![llength $paths]} {
      puts "$class: no timed path"
      continue
    }
    set before [class_slack $endpoints]
    lassign [swap_to_faster $union] undo added
    set after [class_slack $endpoints]
    set overall [design_slack]
    swap_back $undo
    set swapped [expr {[llength $undo] / 2}]
    lappend summary [list $class [dict get $failing $class] [llength $paths] [llength $union] $swapped $before $after \
      $added $overall]
  }

  puts ""
  puts "all paths of a class swapped together"
  set widths {12 8 6 7 8 10 10 8 11 10 14}
  table_row $widths {class failing paths cells swapped worst_ps after_ps gain_ps leak_uW nW_a_cell design_worst_ps}
  foreach item $summary {
    lassign $item class fails paths cells swapped before after added overall
    table_row $widths [list $class $fails $paths $cells $swapped [format %.1f $before] [format %.1f $after] \
      [format %+.1f [expr {$after - $before}]] [format %.3f [expr {$added / 1e6}]] \
      [expr {$swapped ? [format %.1f [expr {$added / 1000.0 / $swapped}]] : "-"}] [format %.1f $overall]]
  }
  puts [format "design worst setup slack %.1f ps with no swap" [design_slack]]

  # every class at once
  set union {}
  dict for {class paths} $classes {
    foreach path $paths {
      foreach inst [path_cells $path] {
        if {$inst ni $union} {
          lappend union $inst
        }
      }
    }
  }
  lassign [swap_to_faster $union] undo added
  puts [format "every class swapped: %d cells, %d to [threshold_flavour _$::target], design worst setup slack %.1f ps, leakage %+.3f uW" \
    [llength $union] [expr {[llength $undo] / 2}] [design_slack] [expr {$added / 1e6}]]
  swap_back $undo
} message]

if {$status} {
  puts "vt_gain: cannot complete ($message)"
  exit 1
}
exit 0
