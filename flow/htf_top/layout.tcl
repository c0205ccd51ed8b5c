proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc sort_by_name {insts} {
  lmap entry [lsort -dictionary -index 0 [lmap inst $insts { list [plain_name $inst] $inst }]] {
    lindex $entry 1
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc clip_box {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc sram_side {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    return west
  }
  if {$master eq "fakeregfile_128x64" && [regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane]} {
    return [expr {$lane < 4 ? "west" : "east"}]
  }
  return east
}

proc bus_ports {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}*"] {
    set port_name [get_name $port]
    if {$port_name eq $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $port_name -> bit]} {
      lappend bits $bit
    }
  }
  lmap bit [lsort -integer $bits] { string cat $name "\[$bit\]" }
}

# registers packed into the rows of a box in name order, clear of end caps
proc place_registers {pattern box} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      lappend insts $inst
    }
  }
  set insts [sort_by_name $insts]
  set count [llength $insts]
  set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] $row
  }]]
  foreach entry $rows {
    lassign $entry y row
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if {$y < $y0 || $y + $height > $y1} {
      continue
    }
    set row_x [lindex [$row getOrigin] 0]
    set row_end [expr {$row_x + [$row getSiteCount] * $site - $endcap - $site}]
    set start [expr {max($x0, $row_x + $endcap + $site)}]
    set x [expr {$row_x + int(ceil(double($start - $row_x) / $site)) * $site}]
    while {[llength $insts]} {
      set inst [lindex $insts 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > min($x1, $row_end)} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set insts [lrange $insts 1 end]
      set x [expr {$x + $width + $site}]
    }
  }
  if {[llength $insts]} {
    error "place_registers: [llength $insts] of $count registers of $pattern do not fit in {$box}"
  }
  puts "registers: $count of $pattern placed in {$box}"
  return $box
}

# a channel box less windows lengthened by the margin
proc subtract_windows {box windows margin} {
  lassign $box x0 y0 x1 y1
  set axis [expr {$x1 - $x0 > $y1 - $y0 ? 0 : 1}]
  set low [lindex $box $axis]
  set high [lindex $box [expr {$axis + 2}]]
  set cuts {}
  foreach window $windows {
    if {[box_area [clip_box $window $box]] <= 0} {
      continue
    }
    lappend cuts [list [expr {[lindex $window $axis] - $margin}] \
      [expr {[lindex $window [expr {$axis + 2}]] + $margin}]]
  }
  set pieces {}
  set start $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut from to
    if {$from > $start} {
      lappend pieces [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend pieces [list $start $high]
  }
  lmap piece $pieces {
    if {$axis == 0} {
      list [lindex $piece 0] $y0 [lindex $piece 1] $y1
    } else {
      list $x0 [lindex $piece 0] $x1 [lindex $piece 1]
    }
  }
}

# cells over the area that tiles, memories and halos leave free
proc report_top_utilization {{file ""}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }]
  set die [$block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set halo $::env(MACRO_HALO)

  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getMaster] getName] eq "htf_tile"} {
        lappend tiles $inst
      } else {
        lappend srams $inst
      }
    }
  }
  set tile_xs [lsort -real -unique [lmap inst $tiles { microns [[$inst getBBox] xMin] }]]
  set tile_ys [lsort -real -unique [lmap inst $tiles { microns [[$inst getBBox] yMin] }]]
  set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
  set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
  set array_x0 [lindex $tile_xs 0]
  set array_x1 [expr {[lindex $tile_xs end] + $tile_width}]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set parts [dict create \
    west [list $core_x0 $core_y0 $array_x0 $core_y1] \
    array [list $array_x0 $core_y0 $array_x1 $core_y1] \
    east [list $array_x1 $core_y0 $core_x1 $core_y1]]

  # free area
  set free [dict create]
  dict for {part box} $parts {
    dict set free $part [box_area $box]
  }
  dict set free array [expr {[dict get $free array] - [llength $tiles] * $tile_width * $tile_height}]
  foreach inst $srams {
    set box [$inst getBBox]
    set halo_box [clip_box [list [expr {[microns [$box xMin]] - $halo}] \
      [expr {[microns [$box yMin]] - $halo}] [expr {[microns [$box xMax]] + $halo}] \
      [expr {[microns [$box yMax]] + $halo}]] $core_box]
    dict for {part part_box} $parts {
      set overlap [box_area [clip_box $halo_box $part_box]]
      dict set free $part [expr {[dict get $free $part] - $overlap}]
    }
  }

  # cells
  set cells [dict create west 0.0 array 0.0 east 0.0 unplaced 0.0]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [matches_any [$master getName] $::env(PHYSICAL_CELLS)]} {
      continue
    }
    incr count
    set area [master_area $master]
    set part unplaced
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict for {name part_box} $parts {
        lassign $part_box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set part $name
        }
      }
    }
    dict set cells $part [expr {[dict get $cells $part] + $area}]
  }

  set lines {}
  set total_cells 0.0
  dict for {part area} $cells {
    set total_cells [expr {$total_cells + $area}]
  }
  set total_free 0.0
  dict for {part area} $free {
    set total_free [expr {$total_free + $area}]
  }
  lappend lines [format "top cells %d, %.1f um2, free area %.1f um2, utilization %.1f%%" \
    $count $total_cells $total_free [expr {100.0 * $total_cells / $total_free}]]
  foreach part {west array east} {
    set label [expr {$part eq "array" ? "channels" : $part}]
    lappend lines [format "  %-9s width %8.3f um, cells %8.1f um2, free %8.1f um2, %5.1f%%" $label \
      [expr {[lindex [dict get $parts $part] 2] - [lindex [dict get $parts $part] 0]}] \
      [dict get $cells $part] [dict get $free $part] \
      [expr {100.0 * [dict get $cells $part] / [dict get $free $part]}]]
  }
  if {[dict get $cells unplaced] > 0} {
    lappend lines [format "  not placed  %.1f um2" [dict get $cells unplaced]]
  }
  lappend lines [format "die %.3f x %.3f um, %.4f mm2, width over height %.2f" $die_width \
    $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

  # channel widths
  set gaps {}
  foreach x [lrange $tile_xs 1 end] previous [lrange $tile_xs 0 end-1] {
    lappend gaps [format %.3f [expr {$x - $previous - $tile_width}]]
  }
  set rows {}
  foreach y [lrange $tile_ys 1 end] previous [lrange $tile_ys 0 end-1] {
    lappend rows [format %.3f [expr {$y - $previous - $tile_height}]]
  }
  lappend lines "channels: vertical $gaps um, horizontal $rows um"

  # macros
  foreach inst [sort_by_name [concat $tiles $srams]] {
    set box [$inst getBBox]
    lappend lines [format "  %-44s %-20s %-5s at %8.3f %8.3f" [plain_name $inst] \
      [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }

  # pins by edge
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } else {
      set edge none
    }
    set name [regsub {\[\d+\]$} [$bterm getName] {}]
    dict set edges $edge $name 1
  }
  dict for {edge names} $edges {
    lappend lines "pins $edge: [lsort [dict keys $names]]"
  }

  set text [join $lines \n]
  puts $text
  if {$file ne ""} {
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out $text
    close $out
  }
}

# Record registers of a lane that global placement drew more than
# LANE_REGISTER_REACH um across from their median go back to that median
# before legalization. In run top-flow-48 record bits
# 51, 56, 57 and 58 of every west lane sat beside their merge gates at the
# east end of the centre channel, so each lane's record gate got a copy
# there whose enable crossed the die twice. The bus then crosses in the
# cycle of the lanes' merge, as the west bus register's place intends.
proc after_global_placement {} {
  set reach [setting LANE_REGISTER_REACH 0]
  if {$reach <= 0} {
    return
  }
  set block [ord::get_db_block]
  set limit [expr {$reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set moved 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match "u_back.g_lane?${lane}?.u_lane.record*" [plain_name $inst]]} {
        lappend registers $inst
      }
    }
    if {![llength $registers]} {
      continue
    }
    set xs [lsort -integer [lmap inst $registers { lindex [$inst getLocation] 0 }]]
    set ys [lsort -integer [lmap inst $registers { lindex [$inst getLocation] 1 }]]
    set middle [expr {[llength $registers] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    foreach inst $registers {
      if {abs([lindex [$inst getLocation] 0] - $x) > $limit} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "place: $moved lane record registers moved back within $reach um of their lane"
}
