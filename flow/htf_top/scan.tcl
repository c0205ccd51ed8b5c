proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

# the top's chains follow the tiles' on the ports, the fabric chain last.
# the core chains keep to the west region, the channels or the east region,
# because a chain that jumps between them loads a register's output with a
# wire across a tile.
proc stitch_scan_chains {chains in_port out_port not_last} {
  set block [ord::get_db_block]
  set tile_xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "htf_tile"} {
      lappend tile_xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set array_x0 [tcl::mathfunc::min {*}$tile_xs]
  set array_x1 [tcl::mathfunc::max {*}$tile_xs]
  set groups [dict create west {} array {} east {} fabric {}]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
      continue
    }
    set x [lindex [inst_centre $inst] 0]
    if {[clock_source $inst] eq "ahb_hclk"} {
      set group fabric
    } elseif {$x < $array_x0} {
      set group west
    } elseif {$x < $array_x1} {
      set group array
    } else {
      set group east
    }
    dict lappend groups $group $inst
  }

  # one chain in the channels, the rest of the core chains shared by count
  set west [llength [dict get $groups west]]
  set east [llength [dict get $groups east]]
  set sides [expr {$chains - 2}]
  set west_chains [expr {max(1, round(double($sides) * $west / ($west + $east)))}]
  set counts [dict create west $west_chains array 1 east [expr {$sides - $west_chains}] fabric 1]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set square [expr {round($::env(SCAN_SQUARE) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set ordered {}
  foreach group {west array east fabric} {
    lappend ordered {*}[order_chains [dict get $groups $group] [dict get $counts $group] $row_height $square]
  }

  set index [expr {[llength [bus_ports $in_port]] - $chains}]
  # each chain starts at its end nearer the scan_in port, because a long
  # first hop from the port loses hold to switching neighbours
  foreach chain $ordered {
    set port_box [[$block findBTerm "$in_port\[$index\]"] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    lassign [inst_centre [lindex $chain 0]] first_x first_y
    lassign [inst_centre [lindex $chain end]] last_x last_y
    if {abs($last_x - $port_x) + abs($last_y - $port_y) < abs($first_x - $port_x) + abs($first_y - $port_y)} {
      set chain [lreverse $chain]
    }
    set chain [move_last_allowed $chain $not_last]
    set net [port_net "$in_port\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    connect_output_port "$out_port\[$index\]" $net
    puts "scan: chain $index has [llength $chain] flops, ends at [[lindex $chain end] getName]"
    incr index
  }
}
