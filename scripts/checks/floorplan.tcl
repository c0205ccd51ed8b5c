set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]
source [file join $script_dir scan_trace.tcl]

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  expr {max(0, $x1 - $x0) * max(0, $y1 - $y0)}
}

proc clip_box {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit l0 m0 l1 m1
  list [expr {max($x0, $l0)}] [expr {max($y0, $m0)}] [expr {min($x1, $l1)}] [expr {min($y1, $m1)}]
}

# area covered by a few boxes, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc um2 {area} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double($area) / $unit / $unit}
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc nearest_side {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc direction_of {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx >= 0 ? "east" : "west"}]
  }
  expr {$dy >= 0 ? "north" : "south"}
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "unknown layer $name"
  }
  $layer getRoutingLevel
}

# highest routing layer that the wires of signal nets reach
proc highest_signal_layer {block} {
  set decoder [odb::dbWireDecoder]
  set end $::odb::dbWireDecoder_END_DECODE
  set highest 0
  set highest_net ""
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $end} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_net [$net getName]
      }
    }
  }
  list $routed $highest $highest_net
}

run_check floorplan {
  set level [require_env DESIGN_NAME]
  read_layout [require_env CHECK_LAYOUT]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set physical [optional_env PHYSICAL_CELLS {TAPCELL* FILLER* DECAP*}]
  set widths {36 22 16 8}
  puts "floorplan of $level from [file tail $::env(CHECK_LAYOUT)]"
  table_row $widths {item measured target result}

  # outline
  set die [box_list [$block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set die_width [microns [expr {$dx1 - $dx0}]]
  set die_height [microns [expr {$dy1 - $dy0}]]
  set ratio [expr {$die_width / $die_height}]
  set ratio_band [optional_env CHECK_OUTLINE_RATIO]
  set result report
  if {$ratio_band ne ""} {
    lassign $ratio_band low high
    set result [expr {$ratio >= $low && $ratio <= $high ? "ok" : "FAIL"}]
    if {$result eq "FAIL"} {
      fail [format "outline ratio %.2f outside %s..%s" $ratio $low $high]
    }
  }
  table_row $widths [list outline [format "%.3f x %.3f um" $die_width $die_height] \
    [expr {$ratio_band eq "" ? "-" : [join $ratio_band ..]}] $result]
  table_row $widths [list "width / height" [format %.3f $ratio] "" ""]

  # rows, blocks, macros and cells
  set core {}
  set row_area 0
  foreach row [$block getRows] {
    set box [box_list [$row getBBox]]
    set row_area [expr {$row_area + [box_area $box]}]
    if {$core eq ""} {
      set core $box
    } else {
      lassign $core c0 c1 c2 c3
      lassign $box b0 b1 b2 b3
      set core [list [expr {min($c0, $b0)}] [expr {min($c1, $b1)}] [expr {max($c2, $b2)}] [expr {max($c3, $b3)}]]
    }
  }
  if {$core eq ""} {
    error "no rows"
  }
  set tiles {}
  set macros {}
  set cells {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    } elseif {[$master isBlock]} {
      if {[$master getName] eq "htf_tile"} {
        lappend tiles $inst
      } else {
        lappend macros $inst
      }
    } elseif {![matches_any [$master getName] $physical]} {
      lappend cells $inst
    }
  }

  if {$unplaced} {
    fail "$unplaced instances unplaced"
  }
  table_row $widths [list "unplaced instances" $unplaced 0 [expr {$unplaced ? "FAIL" : "ok"}]]

  # utilization
  set util_band [require_env CHECK_UTILIZATION]
  lassign $util_band low high
  if {![llength $tiles]} {
    set cell_area 0
    foreach inst $cells {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set result [expr {$utilization >= $low && $utilization <= $high ? "ok" : "FAIL"}]
    if {$result eq "FAIL"} {
      fail [format "utilization %.1f%% outside %s..%s%%" $utilization $low $high]
    }
    table_row $widths [list "cell area" [format "%.1f um2" [um2 $cell_area]] "" ""]
    table_row $widths [list "utilization of the core" [format %.1f%% $utilization] \
      "$low..$high%" $result]
    table_row $widths [list "utilization set for the floorplan" \
      "[optional_env CORE_UTILIZATION -]%" "" report]
  } else {
    # regions west and east of the tile array, less macros and halos
    set halo_um [require_env CHECK_HALO]
    set halo [expr {round($halo_um * [$tech getDbUnitsPerMicron])}]
    set array_x0 [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
    set array_x1 [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] xMax }]]
    lassign $core c0 c1 c2 c3
    set regions [list west [list $c0 $c1 $array_x0 $c3] east [list $array_x1 $c1 $c2 $c3] \
      top $core]
    foreach {name region} $regions {
      set blocked {}
      foreach inst [concat $macros [expr {$name eq "top" ? $tiles : {}}]] {
        lassign [box_list [$inst getBBox]] x0 y0 x1 y1
        set margin [expr {[is_block $inst] && [master_name $inst] ne "htf_tile" ? $halo : 0}]
        lappend blocked [clip_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $region]
      }
      set free [expr {[box_area $region] - [union_area $blocked]}]
      set cell_area 0
      foreach inst $cells {
        lassign [box_centre [box_list [$inst getBBox]]] x y
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set master [$inst getMaster]
          set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        }
      }
      set utilization [expr {$free > 0 ? 100.0 * $cell_area / $free : 1000.0}]
      if {$name eq "top"} {
        table_row $widths [list "utilization of the top, channels in" \
          [format %.1f%% $utilization] "" report]
        continue
      }
      set result [expr {$utilization >= $low && $utilization <= $high ? "ok" : "FAIL"}]
      if {$result eq "FAIL"} {
        fail [format "%s region utilization %.1f%% outside %s..%s%%" $name $utilization $low $high]
      }
      table_row $widths [list "utilization of the $name region" [format %.1f%% $utilization] \
        "[optional_env CHECK_UTILIZATION_TARGET] ($low..$high)%" $result]
    }

    # channels between neighbouring tiles
    set gaps {}
    foreach a $tiles {
      lassign [box_list [$a getBBox]] ax0 ay0 ax1 ay1
      foreach b $tiles {
        lassign [box_list [$b getBBox]] bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
          lappend gaps [list x [$a getName] [$b getName] [expr {$bx0 - $ax1}]]
        }
        if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
          lappend gaps [list y [$a getName] [$b getName] [expr {$by0 - $ay1}]]
        }
      }
    }
    set channel_limit [require_env CHECK_CHANNEL]
    foreach axis {x y} {
      set nearest {}
      foreach gap $gaps {
        lassign $gap gap_axis from to width
        if {$gap_axis ne $axis} {
          continue
        }
        if {![dict exists $nearest $from] || $width < [dict get $nearest $from]} {
          dict set nearest $from $width
        }
      }
      if {![dict size $nearest]} {
        continue
      }
      set widest [microns [tcl::mathfunc::max {*}[dict values $nearest]]]
      set result [expr {$widest <= $channel_limit ? "ok" : "FAIL"}]
      if {$result eq "FAIL"} {
        fail [format "channel of %.2f um between tiles" $widest]
      }
      set label [expr {$axis eq "x" ? "widest vertical channel" : "widest horizontal channel"}]
      table_row $widths [list $label [format "%.2f um" $widest] "<= $channel_limit um" $result]
    }

    # macros: orientation, pin side against the side of their logic, halo
    foreach inst $macros {
      set orient [$inst getOrient]
      set box [box_list [$inst getBBox]]
      set pins {}
      set logic {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        lappend pins [box_centre [box_list [$iterm getBBox]]]
        foreach other [[$iterm getNet] getITerms] {
          set other_inst [$other getInst]
          if {$other_inst ne $inst && ![is_block $other_inst]
              && [$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
            lappend logic [box_centre [box_list [$other_inst getBBox]]]
          }
        }
      }
      set pin_side -
      set logic_side -
      if {[llength $pins]} {
        set pin_point [list [expr {[tcl::mathop::+ {*}[lmap p $pins { lindex $p 0 }]] / [llength $pins]}] \
          [expr {[tcl::mathop::+ {*}[lmap p $pins { lindex $p 1 }]] / [llength $pins]}]]
        set pin_side [nearest_side $pin_point $box]
      }
      if {[llength $logic]} {
        set logic_point [list [expr {[tcl::mathop::+ {*}[lmap p $logic { lindex $p 0 }]] / [llength $logic]}] \
          [expr {[tcl::mathop::+ {*}[lmap p $logic { lindex $p 1 }]] / [llength $logic]}]]
        set logic_side [direction_of [box_centre $box] $logic_point]
      }
      set result [expr {$pin_side eq $logic_side ? "report" : "report, apart"}]
      if {$orient ni {R0 MX MY R180}} {
        set result FAIL
        fail "[$inst getName] is rotated ($orient)"
      }
      table_row $widths [list "[$inst getName]" "$orient, pins $pin_side" "logic $logic_side" $result]

      lassign $box x0 y0 x1 y1
      set ring [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
      set intruders 0
      foreach cell $cells {
        lassign [box_list [$cell getBBox]] a0 b0 a1 b1
        if {$a0 < [lindex $ring 2] && $a1 > [lindex $ring 0] && $b0 < [lindex $ring 3] && $b1 > [lindex $ring 1]} {
          incr intruders
        }
      }
      if {$intruders} {
        fail "$intruders cells inside the halo of [$inst getName]"
      }
      table_row $widths [list "  cells within $halo_um um" $intruders 0 [expr {$intruders ? "FAIL" : "ok"}]]
    }
  }

  # pin sides
  set side_rules [require_env CHECK_PIN_SIDES]
  foreach {pattern side} $side_rules {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set bpins [$bterm getBPins]
      if {![llength $bpins]} {
        lappend wrong "[$bterm getName] unplaced"
        continue
      }
      foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
          set found [nearest_side [box_centre [box_list $shape]] $die]
          if {$found ne $side} {
            lappend wrong "[$bterm getName] on $found"
          }
        }
      }
    }
    if {!$count} {
      lappend wrong "no pins"
    }
    set wrong [lsort -unique $wrong]
    if {[llength $wrong]} {
      fail "pins $pattern off the $side edge ([join [lrange $wrong 0 2] {, }])"
    }
    table_row $widths [list "pins $pattern" "$count, [llength $wrong] off" $side \
      [expr {[llength $wrong] ? "FAIL" : "ok"}]]
  }

  # routing layers
  set limit [require_env CHECK_SIGNAL_LAYER]
  set setting [optional_env MAX_ROUTING_LAYER]
  if {$setting eq "" || [layer_level $setting] > [layer_level $limit]} {
    fail "routing layer setting '$setting' above $limit"
  }
  table_row $widths [list "signal layer setting" $setting "<= $limit" \
    [expr {$setting ne "" && [layer_level $setting] <= [layer_level $limit] ? "ok" : "FAIL"}]]
  lassign [highest_signal_layer $block] routed highest highest_net
  set highest_name -
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $highest && $highest > 0} {
      set highest_name [$layer getName]
    }
  }
  set result [expr {$highest <= [layer_level $limit] ? "ok" : "FAIL"}]
  if {$result eq "FAIL"} {
    fail "signal wire on $highest_name ($highest_net)"
  }
  table_row $widths [list "highest signal wire ($routed nets)" $highest_name "<= $limit" $result]

  # scan chains
  set expected [require_env CHECK_SCAN_CHAINS]
  set chains [trace_scan_chains scan_in scan_out]
  if {[llength $chains] != $expected} {
    fail "[llength $chains] scan chains, expected $expected"
  }
  table_row $widths [list "scan chains" [llength $chains] $expected \
    [expr {[llength $chains] == $expected ? "ok" : "FAIL"}]]
  set first_stage [optional_env CHECK_SYNC_FIRST_STAGE {*stage1*}]
  set on_chain [dict create]
  foreach chain $chains {
    set index [dict get $chain index]
    set faults [dict get $chain faults]
    set domains {}
    foreach element [dict get $chain elements] {
      dict incr on_chain [$element getName]
      lappend domains [element_clock $element]
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] > 1} {
      lappend faults "clocks [join $domains {, }]"
    }
    set last [lindex [dict get $chain elements] end]
    if {$last ne "" && ![is_block $last] && [string match $first_stage [$last getName]]} {
      lappend faults "ends on synchronizer stage [$last getName]"
    }
    foreach fault $faults {
      fail "chain $index: $fault"
    }
    set blocks 0
    foreach element [dict get $chain elements] {
      incr blocks [is_block $element]
    }
    table_row $widths [list "  chain $index" \
      "[dict get $chain flops] flops[expr {$blocks ? " + $blocks blocks" : ""}]" \
      [join $domains ,] [expr {[llength $faults] ? "FAIL" : "ok"}]]
  }
  # the kit has no scan flop with an asynchronous clear, so the reset
  # synchronizers, which their ports clear, stay off the chains
  set unscanned_masters [optional_env CHECK_UNSCANNED_MASTERS {DFFASR*}]
  set off 0
  set unscanned 0
  set twice 0
  foreach inst [$block getInsts] {
    if {[is_block $inst] || ![is_register $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $on_chain $name] && [string match $unscanned_masters [[$inst getMaster] getName]]} {
      incr unscanned
    } elseif {![dict exists $on_chain $name]} {
      if {!$off} {
        set first_off $name
      }
      incr off
    } elseif {[dict get $on_chain $name] > 1} {
      incr twice
    }
  }
  if {$off} {
    fail "$off registers on no chain (first $first_off)"
  }
  if {$twice} {
    fail "$twice registers on two chains"
  }
  table_row $widths [list "registers on no chain" $off 0 [expr {$off ? "FAIL" : "ok"}]]
  table_row $widths [list "  with no scan twin ($unscanned_masters)" $unscanned - ok]
}
