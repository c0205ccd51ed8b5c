source [file join [file dirname [info script]] checks common.tcl]

set classes {spine hit record clock other power}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  regexp {^(BUF|INV|HB)} [$master getName]
}

# names of the cells and block pins that a net reaches through repeaters,
# each way
proc net_ends {net} {
  set ends {}
  set seen [list $net]
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach wire $front {
      foreach iterm [$wire getITerms] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && $other_net ni $seen} {
              lappend seen $other_net
              lappend next $other_net
            }
          }
          continue
        }
        lappend ends [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
      foreach bterm [$wire getBTerms] {
        lappend ends [plain_name [$bterm getName]]
      }
    }
    set front $next
  }
  return $ends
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

proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set ends [net_ends $net]
  foreach name $ends {
    if {[regexp {/CLK$} $name]} {
      return clock
    }
  }
  foreach name $ends {
    if {[regexp {^(u_spine_west|g_spine_centre\[\d+\]\.u_spine)\.|u_tile/spine_} $name]} {
      return spine
    }
  }
  foreach name $ends {
    if {[regexp {^g_hit_(channel|entry)\[|u_tile/hit_} $name]} {
      return hit
    }
  }
  # every stage of the bus from the lanes' select on reaches the west bus
  # register, which stands at the east end of the array
  foreach name $ends {
    if {[regexp {^u_back\.u_west_bus\.} $name]} {
      return record
    }
  }
  return other
}

set layout [require_file [optional_env M6_LAYOUT [file join [require_env FINAL_DIR] [require_env DESIGN_NAME].def]]]
set report [optional_env M6_REPORT ""]
read_layout $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer [optional_env M6_LAYER M6]]
if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
  error "no horizontal layer [optional_env M6_LAYER M6]"
}
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridY]
set width [$layer getWidth]
set spacing [$layer getSpacing]

# tile rows and the array's x span
set rows {}
set x_low ""
set x_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [optional_env M6_TILE htf_tile]} {
    continue
  }
  set box [$inst getBBox]
  set key [$box yMin]
  dict set rows $key [list [$box yMin] [$box yMax]]
  if {$x_low eq "" || [$box xMin] < $x_low} {
    set x_low [$box xMin]
  }
  if {$x_high eq "" || [$box xMax] > $x_high} {
    set x_high [$box xMax]
  }
}
if {![dict size $rows]} {
  error "no tile in $layout"
}
set span [expr {$x_high - $x_low}]

# the channels between the rows, for comparison
set keys [lsort -integer [dict keys $rows]]
set channels {}
foreach below [lrange $keys 0 end-1] above [lrange $keys 1 end] {
  set low [lindex [dict get $rows $below] 1]
  set high [lindex [dict get $rows $above] 0]
  if {$high > $low} {
    dict set rows $low [list $low $high]
    lappend channels $low
  }
}

# tracks of a row by index, and what lies on each
proc row_tracks {tracks low high} {
  set indices {}
  set index 0
  foreach y $tracks {
    if {$y >= $low && $y <= $high} {
      lappend indices $index
    }
    incr index
  }
  return $indices
}

set use {}
set lengths {}
proc note_use {row track class length} {
  dict set ::use $row $track $class 1
  dict set ::lengths $row $class [expr {[expr {[dict exists $::lengths $row $class] ? [dict get $::lengths $row $class] : 0}] + $length}]
}

set row_spans {}
dict for {key span_y} $rows {
  lassign $span_y low high
  dict set row_spans $key [row_tracks $tracks $low $high]
}

# signal wires: horizontal M6 segments, clipped to the array's span
set classed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set class ""
  foreach segment [wire_segments $wire] {
    lassign $segment piece_layer x1 y1 x2 y2
    if {$piece_layer ne $layer || $y1 != $y2} {
      continue
    }
    set low [expr {max(min($x1, $x2), $x_low)}]
    set high [expr {min(max($x1, $x2), $x_high)}]
    if {$high <= $low} {
      continue
    }
    set y $y1
    dict for {key indices} $row_spans {
      lassign [dict get $rows $key] row_low row_high
      if {$y < $row_low || $y > $row_high} {
        continue
      }
      if {$class eq ""} {
        set class [net_class $net]
        incr classed
      }
      set track [lsearch -exact -integer $tracks $y]
      if {$track < 0} {
        set track "off:$y"
      }
      note_use $key $track $class [expr {$high - $low}]
    }
  }
}

# straps take every track that a wire could not use beside them
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] <= [$box getDY]} {
        continue
      }
      set low [expr {max([$box xMin], $x_low)}]
      set high [expr {min([$box xMax], $x_high)}]
      if {$high <= $low} {
        continue
      }
      set keep_low [expr {[$box yMin] - $spacing - $width / 2}]
      set keep_high [expr {[$box yMax] + $spacing + $width / 2}]
      dict for {key indices} $row_spans {
        foreach track $indices {
          set y [lindex $tracks $track]
          if {$y > $keep_low && $y < $keep_high} {
            note_use $key $track power [expr {$high - $low}]
          }
        }
      }
    }
  }
}

# one line a row and class
set lines {}
lappend lines "[optional_env M6_LAYER M6] tracks over the tile rows of [file tail $layout], x [format %.3f [microns $x_low]] to\
  [format %.3f [microns $x_high]] um ([format %.3f [microns $span]] um), pitch [format %.3f [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]] um"
lappend lines "a track counts for every class with a wire on it; length is the class's wire over the span, in track lengths"
lappend lines ""
lappend lines [format "%-20s %-7s %7s %7s %9s" row class tracks share length]
foreach key [lsort -integer [dict keys $rows]] {
  lassign [dict get $rows $key] low high
  set indices [dict get $row_spans $key]
  set total [llength $indices]
  set name [format "%s %.3f-%.3f" [expr {$key in $channels ? "channel" : "row"}] [microns $low] [microns $high]]
  set taken 0
  set free 0
  foreach track $indices {
    if {[dict exists $use $key $track]} {
      incr taken
    } else {
      incr free
    }
  }
  foreach class $classes {
    set count 0
    foreach track [expr {[dict exists $use $key] ? [dict keys [dict get $use $key]] : {}}] {
      if {[dict exists $use $key $track $class]} {
        incr count
      }
    }
    set length [expr {[dict exists $lengths $key $class] ? [dict get $lengths $key $class] : 0}]
    lappend lines [format "%-20s %-7s %7d %6.1f%% %9.1f" $name $class $count [expr {100.0 * $count / $total}] \
      [expr {double($length) / $span}]]
  }
  lappend lines [format "%-20s %-7s %7d %6.1f%%" $name used $taken [expr {100.0 * $taken / $total}]]
  lappend lines [format "%-20s %-7s %7d %6.1f%%" $name free $free [expr {100.0 * $free / $total}]]
  lappend lines [format "%-20s %-7s %7d" $name tracks $total]
}
foreach line $lines {
  puts $line
}
if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
}
