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

# the next faster threshold flavour of a master, or nothing
proc faster_flavour {master} {
  foreach {from to} {R L L SL} {
    if {[regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" twin]} {
      return [[ord::get_db] findMaster $twin]
    }
  }
  return NULL
}

# Cells on the paths that miss the setup margin at the slow corner move to
# the next faster flavour, one step a round, the launching registers too,
# which the repair leaves alone. Hold buffers and clock gates keep theirs.
proc speed_up_failing_paths {margin rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count 5000 -endpoint_path_count 1]
    set swapped {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $swapped $name] || [string match hold* $name] || [string match ICG* $master]} {
          continue
        }
        set twin [faster_flavour $master]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          dict set swapped $name 1
        }
      }
    }
    puts "eco: round $round, [llength $paths] endpoints under $margin ps, [dict size $swapped] cells to a faster flavour"
    if {![dict size $swapped]} {
      return
    }
  }
}
