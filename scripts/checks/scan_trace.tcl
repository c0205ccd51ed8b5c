# repair may size an inverter up to the kit's clock inverter (CKINVDC)
proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} $master
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}

proc is_clock_gate {master} {
  string match ICG* $master
}

proc is_block {inst} {
  [$inst getMaster] isBlock
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

proc is_register {inst} {
  if {[is_scan_flop $inst]} {
    return 1
  }
  string match {DFF*} [master_name $inst]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan loads reachable from a net through repeaters, each as
# {kind object pin inversions}. Functional loads are skipped.
proc scan_loads {net inversions {out_port scan_out}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$out_port\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_name $inst]
    if {[is_block $inst]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin]} {
        lappend found [list block $inst $pin $inversions]
      }
    } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $pin $inversions]
    } elseif {[is_repeater $master]} {
      set next [[output_iterm $inst] getNet]
      lappend found {*}[scan_loads $next [expr {$inversions + [is_inverter $master]}] $out_port]
    }
  }
  return $found
}

# the clock port that drives a clock pin, through repeaters and clock gates
proc clock_root {net} {
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {[info exists ::clock_roots($key)]} {
    return $::clock_roots($key)
  }
  set root none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq "none"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_name $inst]
      if {[is_clock_gate $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[is_repeater $master]} {
        set root [clock_root [[input_iterm $inst] getNet]]
      } else {
        set root "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set ::clock_roots($key) $root
  return $root
}

proc element_clock {inst} {
  if {[is_block $inst]} {
    return [clock_root [[$inst findITerm clk] getNet]]
  }
  clock_root [[$inst findITerm CLK] getNet]
}

# Follows every chain from scan_in[i] to scan_out[i]. Each chain is a dict
# with its elements, its flop count, the inversions on its path and any
# faults. A block counts as one element, its own flops are checked alone.
proc trace_scan_chains {in_port out_port} {
  set block [ord::get_db_block]
  set chains {}
  set index 0
  while {[set bterm [$block findBTerm "$in_port\[$index\]"]] ne "NULL"} {
    set chain [dict create index $index elements {} blocks {} flops 0 inversions 0 faults {} end ""]
    set loads [scan_loads [$bterm getNet] 0 $out_port]
    set visited {}
    while {1} {
      if {[llength $loads] != 1} {
        if {[llength $loads] == 0} {
          dict lappend chain faults "link broken after [llength [dict get $chain elements]] elements"
        } else {
          set names [lmap load $loads { lindex $load 2 }]
          dict lappend chain faults "fork to [join [lrange $names 0 2] { and }]"
        }
        break
      }
      lassign [lindex $loads 0] kind object pin inversions
      dict incr chain inversions $inversions
      if {$kind eq "port"} {
        dict set chain end $pin
        break
      }
      set name [$object getName]
      if {[dict exists $visited $name]} {
        dict lappend chain faults "loop at $name"
        break
      }
      dict set visited $name 1
      dict lappend chain elements $object
      if {$kind eq "flop"} {
        dict incr chain flops
        set output [output_iterm $object]
        if {[[$output getMTerm] getName] eq "QN"} {
          dict incr chain inversions
        }
        set loads [scan_loads [$output getNet] 0 $out_port]
      } else {
        regexp {\[(\d+)\]} $pin -> bit
        dict lappend chain blocks "$name:$bit"
        set loads [scan_loads [[$object findITerm "scan_out\[$bit\]"] getNet] 0 $out_port]
      }
    }
    if {[dict get $chain end] ne "" && [dict get $chain end] ne "$out_port\[$index\]"} {
      dict lappend chain faults "ends at [dict get $chain end]"
    }
    lappend chains $chain
    incr index
  }
  return $chains
}
