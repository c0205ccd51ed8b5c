proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# standard cell area in um2, each flop counted at its scan twin's size
proc cell_area_with_scan {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# core of the given utilization and height/width ratio, and a die that adds
# the margin and is snapped to the grids given
proc die_for_area {area utilization aspect margin x_grid y_grid} {
  set core_area [expr {$area / ($utilization / 100.0)}]
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]
  set die_width [snap_up [expr {$width + 2 * $margin}] $x_grid]
  set die_height [snap_up [expr {$height + 2 * $margin}] $y_grid]
  list 0 0 $die_width $die_height
}

# ports in bus order: by name, then by bit
proc ports_by_prefix {prefix} {
  set ports [get_ports -quiet ${prefix}*]
  set keyed {}
  foreach port $ports {
    set name [get_name $port]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {![info exists base]} {
      set base $name
    }
    lappend keyed [list $base $bit $name]
    unset base
  }
  lmap entry [lsort -index 1 -integer [lsort -index 0 $keyed]] { lindex $entry 2 }
}

proc nearest_track {layer coordinate direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  microns $best
}

# place the named ports along one die edge, centred on position (um along
# the edge), each on its own track and pitch um apart
proc place_pin_row {names edge layer centre pitch} {
  set die [[ord::get_db_block] getDieArea]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set size [list [microns $width] [microns [expr {10 * $width}]]]
  set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list [nearest_track $layer $along x] [microns [$die yMin]]] }
      north { set location [list [nearest_track $layer $along x] [microns [$die yMax]]] }
      west  { set location [list [microns [$die xMin]] [nearest_track $layer $along y]] }
      east  { set location [list [microns [$die xMax]] [nearest_track $layer $along y]] }
    }
    if {$edge in {west east}} {
      set pin_size [lreverse $size]
    } else {
      set pin_size $size
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary
    incr index
  }
}
