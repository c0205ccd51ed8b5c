source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl

set stage [setting HOLD_TABLE_STAGE 6_final]
load_stage $stage 1
set block [ord::get_db_block]

set classes {
  scan_in     "scan-in (SI) of a scan flop"
  flop_data   "data (D) of a flop"
  gate_enable "clock gate enable"
  sram_input  "SRAM input"
  tile_input  "tile input pin"
  top_output  "top output port"
  other       "other"
}

# combinational cells pass a hold buffer on to the endpoints behind them
proc pass_through {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "BLOCK" && ![regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

proc endpoint_class {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  set name [[$pin getMTerm] getName]
  if {[string match htf_tile $master]} {
    return tile_input
  }
  if {[regexp {^fake(ram|regfile)} $master]} {
    return sram_input
  }
  if {[string match ICG* $master] && $name in {ENA SE}} {
    return gate_enable
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL)} $master]} {
    switch $name {
      SI { return scan_in }
      D { return flop_data }
    }
  }
  return other
}

# classes of the endpoints that a net leads to
proc net_classes {net visited} {
  upvar $visited seen
  set found {}
  if {[llength [$net getBTerms]]} {
    lappend found top_output
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {![pass_through $inst]} {
      set class [endpoint_class $pin]
      if {$class eq "other"} {
        dict incr ::other_pins "[regsub {_ASAP7.*} [[$inst getMaster] getName] {}]/[[$pin getMTerm] getName]"
      }
      lappend found $class
      continue
    }
    if {[info exists seen([$inst getName])]} {
      continue
    }
    set seen([$inst getName]) 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[net_classes [$output getNet] seen]
      }
    }
  }
  lsort -unique $found
}

set count [dict create]
set area [dict create]
foreach {class label} $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set total 0
set mixed [dict create]
set other_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "hold_table: $stage: [$inst getName] is a [$master getName], not a buffer"
    exit 1
  }
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set output [$pin getNet]
    }
  }
  array unset seen
  set seen([$inst getName]) 1
  set found {}
  if {$output ne "" && $output ne "NULL"} {
    set found [net_classes $output seen]
  }
  if {![llength $found]} {
    puts "hold_table: $stage: [$inst getName] leads to no endpoint"
    exit 1
  }
  # a buffer that feeds endpoints of several classes counts as other
  if {[llength $found] > 1} {
    set class other
    dict incr mixed [join $found +]
  } else {
    set class [lindex $found 0]
  }
  if {![dict exists $count $class]} {
    puts "hold_table: $stage: [$inst getName] leads to an endpoint of no known class ($class)"
    exit 1
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr total
}
if {$total == 0} {
  puts "hold_table: $stage: no hold buffers"
  exit 1
}

set lines {}
lappend lines [format "hold buffers of %s by endpoint class" $stage]
lappend lines [format "%-30s %8s %10s" class buffers "area um2"]
set sum 0
set sum_area 0.0
foreach {class label} $classes {
  lappend lines [format "%-30s %8d %10.1f" $label [dict get $count $class] [dict get $area $class]]
  incr sum [dict get $count $class]
  set sum_area [expr {$sum_area + [dict get $area $class]}]
}
lappend lines [format "%-30s %8d %10.1f" total $sum $sum_area]
dict for {classes_fed buffers} $mixed {
  lappend lines [format "under other, feeding %s: %d" $classes_fed $buffers]
}
set kinds [lsort -integer -decreasing -stride 2 -index 1 $other_pins]
lappend lines "pins of class other, most frequent: [lrange $kinds 0 11]"
if {$sum != $total} {
  puts "hold_table: $stage: the classes hold $sum buffers of $total"
  exit 1
}

set report [build_path reports hold_table.$stage.rpt]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
