# master, place and nets of every instance, to find what an edit touched
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $snapshot
}

# master without its threshold flavour, place and orientation. the flavours
# of a cell differ only in their implant layers, so a swap keeps the wires.
proc footprint {state} {
  lassign $state master location orient
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
  list $master $location $orient
}

# nets of the instances that were added, removed, resized or moved
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [placement_snapshot]
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [footprint [dict get $before $name]] ne [footprint $state]} {
      lappend names {*}[lindex $state 3]
      if {[dict exists $before $name]} {
        lappend names {*}[lindex [dict get $before $name] 3]
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend names {*}[lindex $state 3]
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# leakage of every cell at the typical corner, in pW: the groups without a
# state where a cell has them, else the mean over its states
proc read_leakage {files} {
  set leakage [dict create]
  foreach path $files {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set scale 1.0
    if {[regexp {leakage_power_unit\s*:\s*"?([0-9.]+)([munp]?)W} $text -> number prefix]} {
      set scale [expr {$number * [dict get {m 1e9 u 1e6 n 1e3 p 1.0 {} 1e12} $prefix]}]
    }
    set cells [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)} $text]
    lappend cells [list [string length $text] 0] {}
    foreach {whole name} [lrange $cells 0 end-2] {next -} [lrange $cells 2 end] {
      set cell [string range $text {*}$name]
      set start [lindex $whole 1]
      set stop [lindex $next 0]
      set plain {}
      set states [dict create]
      while {[set at [string first "leakage_power" $text $start]] >= 0 && $at < $stop} {
        set start [expr {$at + 1}]
        set open [string first "\{" $text $at]
        set semicolon [string first ";" $text $at]
        if {$open < 0 || $open > $stop || ($semicolon >= 0 && $semicolon < $open)} {
          continue
        }
        set close [string first "\}" $text $open]
        if {$close < 0} {
          break
        }
        set start $close
        set body [string range $text $open $close]
        if {![regexp {value\s*:\s*"?([-0-9.eE+]+)} $body -> value]} {
          continue
        }
        if {[regexp {when\s*:\s*"([^"]*)"} $body -> when]} {
          dict set states $when [expr {([dict exists $states $when] ? [dict get $states $when] : 0.0) + $value}]
        } else {
          lappend plain $value
        }
      }
      if {[llength $plain]} {
        dict set leakage $cell [expr {$scale * [tcl::mathop::+ {*}$plain]}]
      } elseif {[dict size $states]} {
        dict set leakage $cell [expr {$scale * [tcl::mathop::+ {*}[dict values $states]] / [dict size $states]}]
      }
    }
  }
  return $leakage
}

proc typical_leakage {master} {
  if {![info exists ::typical_leakage]} {
    set files [setting TYP_LIB_FILES]
    if {$files eq ""} {
      error "eco: TYP_LIB_FILES names no Liberty for leakage"
    }
    set ::typical_leakage [read_leakage $files]
  }
  if {![dict exists $::typical_leakage $master]} {
    error "eco: no leakage for $master at the typical corner"
  }
  dict get $::typical_leakage $master
}

# the next faster or slower threshold flavour of a master, or NULL
proc flavour_twin {master direction} {
  set steps [dict get {faster {R L L SL} slower {SL L L R}} $direction]
  foreach {from to} $steps {
    if {[regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" twin]} {
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master ne "NULL" && [llength [get_lib_cells -quiet */$twin]]} {
        return $twin_master
      }
      return NULL
    }
  }
  return NULL
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Clock buffers, inverters and gates keep the flavour that the clock rules
# give them. A change there moves the arrival at every register below it and
# the mean arrival that the port delays were set from when the constraints
# were read, which no slack through the cell shows. Instances that are not
# to be touched (the kept input buffers) cannot be swapped.
proc fixed_flavour_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]]} {
      dict set cells $inst 1
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set cells $inst 1
        break
      }
    }
  }
  return $cells
}

proc sta_pins {inst} {
  get_pins -of_objects [sta::db_inst_to_sta $inst]
}

# worst setup and hold slack of the paths through an instance
proc instance_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [sta_pins $inst] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $hold} {
      set hold $value
    }
  }
  list $setup $hold
}

proc path_instances {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

proc swap_flavour {inst master} {
  if {![$inst swapMaster $master]} {
    error "eco: cannot swap [$inst getName] to [$master getName]"
  }
}

# swaps made since a call started, as instance and former master
proc undo_swaps {swapsVar insts} {
  upvar $swapsVar swaps
  set count 0
  foreach inst $insts {
    if {[dict exists $swaps $inst]} {
      swap_flavour $inst [dict get $swaps $inst]
      dict unset swaps $inst
      incr count
    }
  }
  return $count
}

proc hold_paths {hold_margin} {
  find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 2000 \
    -endpoint_path_count 1
}

proc hold_endpoints {hold_margin} {
  set slacks [dict create]
  foreach path [hold_paths $hold_margin] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Swaps on a hold path under the margin at the fast corner go back, unless
# the path was as far under before the swaps (the given endpoint slacks).
proc undo_hold_breaks {swapsVar hold_margin before} {
  upvar $swapsVar swaps
  set undone 0
  while {[dict size $swaps]} {
    set count 0
    foreach path [hold_paths $hold_margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $before $endpoint] && [get_property $path slack] >= [dict get $before $endpoint] - 0.1} {
        continue
      }
      incr count [undo_swaps swaps [path_instances $path]]
    }
    if {!$count} {
      break
    }
    incr undone $count
  }
  return $undone
}

proc leakage_change {swaps} {
  set change 0.0
  dict for {inst master} $swaps {
    set change [expr {$change + [typical_leakage [[$inst getMaster] getName]] - [typical_leakage [$master getName]]}]
  }
  return $change
}

# Each cell of the worst paths under the margin at the slow corner is tried
# one flavour faster, and the slack its endpoint gains is weighed against the
# leakage the step adds at the typical corner. The best trades of each path
# are taken until their gains cover the path's shortfall. Hold buffers keep
# their flavour, because a faster one undoes the delay they were placed for.
proc speed_up_failing_paths {margin rounds {path_limit 200} {hold_buffers 0}} {
  set started [clock milliseconds]
  set fixed [fixed_flavour_cells]
  set swaps [dict create]
  set frozen [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried $frozen
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      break
    }

    # trial swaps on each path's endpoint
    set chosen [dict create]
    set trials 0
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set before [get_property $endpoint slack_max]
      set trades {}
      foreach inst [path_instances $path] {
        set master [$inst getMaster]
        if {[dict exists $fixed $inst] || [dict exists $tried $inst]
            || (!$hold_buffers && [string match hold* [$inst getName]])} {
          continue
        }
        set twin [flavour_twin [$master getName] faster]
        if {$twin eq "NULL"} {
          continue
        }
        dict set tried $inst 1
        swap_flavour $inst $twin
        set gain [expr {[get_property $endpoint slack_max] - $before}]
        swap_flavour $inst $master
        incr trials
        set cost [expr {[typical_leakage [$twin getName]] - [typical_leakage [$master getName]]}]
        if {$gain > 0.05} {
          lappend trades [list [expr {$gain / max($cost, 1.0)}] $gain $inst $twin]
        }
      }
      set shortfall [expr {$margin - $before}]
      foreach trade [lsort -real -decreasing -index 0 $trades] {
        if {$shortfall <= 0} {
          break
        }
        lassign $trade score gain inst twin
        dict set chosen $inst $twin
        set shortfall [expr {$shortfall - $gain}]
      }
    }

    set hold_before [hold_endpoints $::env(HOLD_SLACK_MARGIN)]
    dict for {inst twin} $chosen {
      if {![dict exists $swaps $inst]} {
        dict set swaps $inst [$inst getMaster]
      }
      swap_flavour $inst $twin
    }
    set undone [undo_hold_breaks swaps $::env(HOLD_SLACK_MARGIN) $hold_before]
    dict for {inst twin} $chosen {
      if {![dict exists $swaps $inst]} {
        dict set frozen $inst 1
      }
    }
    puts [format "eco: speed-up round %d, %d endpoints under %s ps, %d trials, %d cells faster, %d back for hold, worst setup %.1f ps" \
      $round [llength $paths] $margin $trials [dict size $chosen] $undone [worst_slack -max -corner slow]]
    if {![dict size $chosen]} {
      break
    }
  }
  puts [format "eco: speed-up, %d cells faster, leakage %+.3f uW at the typical corner, %.1f s" \
    [dict size $swaps] [expr {[leakage_change $swaps] / 1e6}] [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Cells of a dict (instance to saving and hold slack before) whose paths
# fall under the floor, or whose hold falls under its margin, step back to
# the faster flavour in halves, the smaller savings first, so that of two
# cells on one path the one saving more can stay.
proc step_back_offenders {cells floor hold_margin} {
  set suspects [dict keys $cells]
  set stepped {}
  while {[llength $suspects]} {
    set offenders {}
    foreach inst $suspects {
      lassign [dict get $cells $inst] saving hold_before
      lassign [instance_slacks $inst] setup hold
      if {$setup < $floor || ($hold < $hold_margin && $hold < $hold_before - 0.1)} {
        lappend offenders [list $saving $inst]
      }
    }
    set offenders [lsort -real -increasing -index 0 $offenders]
    set half [expr {max(1, [llength $offenders] / 2)}]
    foreach offender [lrange $offenders 0 [expr {$half - 1}]] {
      set inst [lindex $offender 1]
      swap_flavour $inst [flavour_twin [[$inst getMaster] getName] faster]
      lappend stepped $inst
    }
    set suspects {}
    foreach offender [lrange $offenders $half end] {
      lappend suspects [lindex $offender 1]
    }
  }
  return $stepped
}

# Once timing is closed, cells step back to the next slower flavour where
# every path through them keeps the floor (margin and headroom) at the slow
# corner, the largest leakage saving first. Each batch is swapped at once and
# its offenders step back (step_back_offenders). A cell that stepped back
# twice is not tried again. Later batches also load the nets of earlier
# ones, so every swapped cell is checked once more at the end. Clock buffers
# and gates keep their flavour (fixed_flavour_cells). Registers are included,
# with the slacks of their data and output pins, and hold buffers too, which
# a slower flavour only delays more.
# The headroom of 3 ps covers sign-off, which read the top of run
# top-flow-32 0.9 ps under the flow's final timing (16.1 against 17.0 ps at
# 625 ps), and the route of the repaired nets after this step, which moved
# the worst setup slack by 0.7 ps, about twice over.
proc recover_leakage {margin hold_margin {headroom 3} {batch_size 2000} {rounds 3}} {
  set started [clock milliseconds]
  set floor [expr {$margin + $headroom}]
  set fixed [fixed_flavour_cells]
  set setup_limit [expr {min($margin, [worst_slack -max -corner slow])}]
  set hold_limit [expr {min($hold_margin, [worst_slack -min -corner fast])}]
  set swaps [dict create]
  set frozen [dict create]
  set returns [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $fixed $inst] || [dict exists $frozen $inst] ||
          ([dict exists $returns $inst] && [dict get $returns $inst] >= 2)} {
        continue
      }
      set master [$inst getMaster]
      set twin [flavour_twin [$master getName] slower]
      if {$twin eq "NULL"} {
        continue
      }
      lassign [instance_slacks $inst] setup hold
      if {$setup >= $floor} {
        set saving [expr {[typical_leakage [$master getName]] - [typical_leakage [$twin getName]]}]
        lappend candidates [list $saving $inst $twin $hold]
      }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]

    set kept 0
    set returned 0
    for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
      set batch [dict create]
      foreach candidate [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
        lassign $candidate saving inst twin hold
        if {![dict exists $swaps $inst]} {
          dict set swaps $inst [list [$inst getMaster] $hold]
        }
        dict set batch $inst [list $saving $hold]
        swap_flavour $inst $twin
      }
      foreach inst [step_back_offenders $batch $floor $hold_margin] {
        dict unset batch $inst
        dict incr returns $inst
        incr returned
      }

      # the design's worst slacks guard against what no cell's own slack shows
      if {[worst_slack -max -corner slow] < $setup_limit || [worst_slack -min -corner fast] < $hold_limit} {
        set paths [concat \
          [find_timing_paths -path_delay max -corner slow -slack_max $setup_limit -group_path_count 2000 \
            -endpoint_path_count 1] \
          [find_timing_paths -path_delay min -corner fast -slack_max $hold_limit -group_path_count 2000 \
            -endpoint_path_count 1]]
        set back {}
        foreach path $paths {
          foreach inst [path_instances $path] {
            if {[dict exists $batch $inst]} {
              lappend back $inst
            }
          }
        }
        foreach inst [lsort -unique $back] {
          swap_flavour $inst [flavour_twin [[$inst getMaster] getName] faster]
          dict unset batch $inst
          dict set frozen $inst 1
          incr returned
        }
        if {[worst_slack -max -corner slow] < $setup_limit || [worst_slack -min -corner fast] < $hold_limit} {
          foreach inst [dict keys $batch] {
            swap_flavour $inst [flavour_twin [[$inst getMaster] getName] faster]
            dict set frozen $inst 1
            incr returned
          }
          set batch [dict create]
        }
      }
      incr kept [dict size $batch]
    }
    puts [format "eco: recovery round %d, %d candidates over %.1f ps, %d cells slower, %d back, %.1f s" \
      $round [llength $candidates] $floor $kept $returned [expr {([clock milliseconds] - $started) / 1000.0}]]
    if {!$kept} {
      break
    }
  }

  # every swapped cell against the floor
  for {set pass 1} {$pass <= 3} {incr pass} {
    set cells [dict create]
    dict for {inst state} $swaps {
      lassign $state master hold
      set saving [expr {[typical_leakage [$master getName]] - [typical_leakage [[$inst getMaster] getName]]}]
      if {$saving > 0} {
        dict set cells $inst [list $saving $hold]
      }
    }
    set stepped [step_back_offenders $cells $floor $hold_margin]
    puts "eco: recovery check $pass, [llength $stepped] of [dict size $cells] cells back"
    if {![llength $stepped]} {
      break
    }
  }
  dict for {inst state} $swaps {
    if {[$inst getMaster] eq [lindex $state 0]} {
      dict unset swaps $inst
    }
  }
  set change 0.0
  dict for {inst state} $swaps {
    set change [expr {$change + [typical_leakage [[$inst getMaster] getName]] - [typical_leakage [[lindex $state 0] getName]]}]
  }
  puts [format "eco: recovery, %d cells slower, leakage %+.3f uW at the typical corner, worst setup %.1f ps, hold %.1f ps, %.1f s" \
    [dict size $swaps] [expr {$change / 1e6}] [worst_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {([clock milliseconds] - $started) / 1000.0}]]
  return $swaps
}

# share of each flavour, leakage at the typical corner and worst slacks
proc report_flavour_mix {label} {
  set physical [setting PHYSICAL_CELLS]
  set counts [dict create R 0 L 0 SL 0]
  set leakage 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set flavour [flavour_of $master]
    if {$flavour eq ""} {
      continue
    }
    set skip 0
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        set skip 1
        break
      }
    }
    if {$skip} {
      continue
    }
    dict incr counts $flavour
    set leakage [expr {$leakage + [typical_leakage $master]}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {!$total} {
    error "eco: no cells of a threshold flavour"
  }
  puts [format "eco: %s, %d cells, SLVT %.1f%% LVT %.1f%% RVT %.1f%%, leakage %.2f uW at the typical corner, worst setup %.1f ps (slow), hold %.1f ps (fast)" \
    $label $total [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {$leakage / 1e6}] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
