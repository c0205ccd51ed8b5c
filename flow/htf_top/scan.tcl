# The clock port that a register's clock pin traces back to, through clock
# gates and buffers.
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

# The top's own chains follow the tiles' on the scan ports. The last one
# holds the fabric registers and the others the core registers, so that
# each chain stays in one clock domain.
proc stitch_scan_chains {chains in_port out_port not_last} {
  set block [ord::get_db_block]
  set core {}
  set fabric {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
      continue
    }
    if {[clock_source $inst] eq "ahb_hclk"} {
      lappend fabric $inst
    } else {
      lappend core $inst
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ordered [concat [order_chains $core [expr {$chains - 1}] $row_height] \
    [order_chains $fabric 1 $row_height]]

  set index [expr {[llength [bus_ports $in_port]] - $chains}]
  foreach chain $ordered {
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
