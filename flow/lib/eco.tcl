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

# nets of the instances that were added, removed, resized or moved
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [placement_snapshot]
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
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
