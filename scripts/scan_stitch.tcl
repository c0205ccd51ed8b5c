proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# snake through the entries {x y inst}: along each row of the given
# height, alternating in direction, and over the rows upwards or downwards
proc snake {entries row_height direction} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 1] / $row_height}] $entry
  }
  set order [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set order [lreverse $order]
  }
  set path {}
  set turn 0
  foreach row $order {
    set line [lsort -integer -index 0 [dict get $rows $row]]
    if {$turn % 2} {
      set line [lreverse $line]
    }
    lappend path {*}$line
    incr turn
  }
  return $path
}

# Flops are split into vertical bands, one a chain. Each chain climbs the
# west half of its band and comes down the east half, so that it starts and
# ends near the south edge. Each half is cut into squares of about the size
# of a clock leaf's cluster, and the chain snakes through one square after
# the other, and along the rows within a square, so that neighbours on the
# chain mostly share a clock leaf. A link between two leaves loses the
# common clock path and sat a few ps above the hold margin.
proc order_chains {flops chains row_height square} {
  set keyed [lmap inst $flops { list {*}[inst_centre $inst] $inst }]
  set keyed [lsort -integer -index 0 $keyed]
  set size [expr {int(ceil(double([llength $keyed]) / $chains))}]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $keyed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set up [lrange $band 0 [expr {$half - 1}]]
    set down [lrange $band $half end]
    set path {}
    foreach part [list $up $down] direction {up down} {
      if {![llength $part]} {
        continue
      }
      set x0 [lindex $part 0 0]
      set squares {}
      foreach entry $part {
        set column [expr {([lindex $entry 0] - $x0) / $square}]
        set row [expr {[lindex $entry 1] / $square}]
        dict lappend squares [list $row $column] $entry
      }
      foreach entry [snake [lmap key [dict keys $squares] { list [expr {[lindex $key 1] * $square}] [expr {[lindex $key 0] * $square}] $key }] $square $direction] {
        lappend path {*}[lmap item [snake [dict get $squares [lindex $entry 2]] $row_height $direction] { lindex $item 2 }]
      }
    }
    lappend ordered $path
  }
  return $ordered
}

# a chain must not end on an instance that matches one of the patterns
proc move_last_allowed {chain patterns} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set barred 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      break
    }
  }
  if {$index < 0} {
    error "scan: no flop may end the chain"
  }
  set last [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $last]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the cells that drive only it and,
# in turn, their own inputs that are left unread.
proc remove_unread_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    set inst [$pin getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        return
      }
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread_net $input
  }
}

# The RTL ties the scan outputs low. That tie and its port buffer go, so
# that no second driver is left on a net of the port's name.
proc connect_output_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_unread_net $old
  }
  $bterm connect $net
}

proc stitch_scan_chains {chains in_port out_port not_last} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set square [expr {round($::env(SCAN_SQUARE) * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  set index 0
  foreach chain [order_chains $flops $chains $row_height $square] {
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

proc scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"}
}

# Scan inputs and output ports that a net reaches through buffers and
# inverters, each with the pin or port on the net itself that leads there.
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $bterm]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI" && [scan_flop $inst]} {
      lappend found [list flop $inst $pin]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach item [chain_loads [$output getNet]] {
            lappend found [lreplace $item 2 2 $pin]
          }
        }
      }
    }
  }
  return $found
}

# flops of the chain from one scan input port, the net on the first scan
# input and the pin or port that takes the last flop's output
proc trace_chain {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set flops {}
  set tail ""
  set items [chain_loads [$bterm getNet]]
  while {1} {
    set next {}
    foreach item $items {
      lassign $item kind target entry
      if {$kind eq "flop"} {
        lappend next $target
      } elseif {[string match "$::scan_out_port\\\[*" [$target getName]]} {
        set tail $entry
      }
    }
    if {[llength $next] > 1} {
      error "scan: [lindex $flops end] feeds [llength $next] scan inputs"
    }
    if {![llength $next]} {
      break
    }
    if {![llength $flops]} {
      set head [[[lindex $next 0] findITerm SI] getNet]
    }
    lappend flops [lindex $next 0]
    if {[llength $flops] > 100000} {
      error "scan: the chain from $port does not end"
    }
    set items [chain_loads [output_net [lindex $flops end]]]
  }
  if {![llength $flops]} {
    return {}
  }
  if {$tail eq ""} {
    error "scan: the chain from $port reaches no scan output"
  }
  list $flops $head $tail
}

# removes the buffers and inverters that fed only scan inputs
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    set driver [$pin getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded_buffers $input
  }
}

# whether the pin that takes a chain's last output belongs to a cell whose
# output reaches more than the scan output port
proc tail_shared {tail} {
  if {[string match "*dbBTerm*" $tail]} {
    return 0
  }
  foreach pin [[$tail getInst] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  $net getName
}

# summed distance between neighbours in a chain, um
proc chain_length {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [inst_centre $from] x0 y0
    lassign [inst_centre $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  expr {round(double($length) / [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc leaf_changes {flops} {
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[clock_leaf $from] ne [clock_leaf $to]} {
      incr changes
    }
  }
  return $changes
}

# Once the clock tree is built, each chain takes the flops of one clock
# leaf in a row, the leaves in the order that the stitch first reached them.
# A link between two leaves loses the common clock path and meets the hold
# margin narrowly, which had the repair pad most of the shift paths.
proc order_chains_by_leaf {in_port not_last} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend ports [list $bit [$bterm getName]]
    }
  }
  foreach entry [lsort -integer -index 0 $ports] {
    set port [lindex $entry 1]
    set chain [trace_chain $port]
    if {![llength $chain]} {
      continue
    }
    lassign $chain flops head tail
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [clock_leaf $inst] $inst
    }
    set ordered [move_last_allowed [concat {*}[dict values $leaves]] $not_last]
    # A chain that reaches its scan output through a cell that also drives
    # other loads keeps its last flop, since moving that cell's input would
    # move functional loads to another flop.
    if {[tail_shared $tail]} {
      set last [lindex $flops end]
      set ordered [concat [lsearch -all -inline -not -exact $ordered $last] [list $last]]
    }
    puts "scan: $port has [llength $flops] flops on [dict size $leaves] clock leaves,\
      [leaf_changes $flops] changes of leaf before and [leaf_changes $ordered] after,\
      [chain_length $flops] um between flops before and [chain_length $ordered] after"
    if {$ordered eq $flops} {
      continue
    }

    # A link that stays keeps its net and the buffers that repair gave it.
    # A new link takes the flop's output directly, and the buffers that fed
    # only a scan input that moved are removed.
    set next_of [dict create]
    foreach inst $flops next [lrange $flops 1 end] {
      dict set next_of $inst $next
    }
    set previous ""
    set moved {}
    foreach inst $ordered {
      set kept [expr {$previous eq "" ? $inst eq [lindex $flops 0] : [dict get $next_of $previous] eq $inst}]
      if {!$kept} {
        lappend moved $previous $inst
      }
      set previous $inst
    }
    set old_nets {}
    foreach {previous inst} $moved {
      set pin [$inst findITerm SI]
      lappend old_nets [$pin getNet]
      $pin disconnect
    }
    foreach {previous inst} $moved {
      if {$previous eq ""} {
        [$inst findITerm SI] connect $head
      } else {
        [$inst findITerm SI] connect [output_net $previous]
      }
    }
    if {[lindex $ordered end] ne [lindex $flops end]} {
      lappend old_nets [$tail getNet]
      $tail disconnect
      $tail connect [output_net [lindex $ordered end]]
    }
    foreach net [lsort -unique $old_nets] {
      remove_unloaded_buffers $net
    }
  }
}
