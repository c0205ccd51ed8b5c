source $::env(FLOW_DIR)/lib/common.tcl

set stage [setting SRAM_TABLE_STAGE 4_clock]
set run [setting SRAM_TABLE_RUN $stage]
set corner [setting SRAM_TABLE_CORNER fast]
set margin $::env(HOLD_SLACK_MARGIN)
load_stage $stage 1
estimate_parasitics -placement
set block [ord::get_db_block]

proc fail {message} {
  puts "sram_hold_table: $::run: $message"
  exit 1
}

# timer reports as numbers
# report_arrival and report_slack print a line for each clock edge, as in
# "(clk ^) r 27.767:492.044 f 23.309:497.038", with early:late for each
# edge at the pin.
proc edge_times {command pin scene} {
  with_output_to_variable text [list $command -scene $scene -digits 3 $pin]
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      lappend times [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $times
}

# hold (early) or setup (late) slack at a pin, the worst of its edges;
# empty where nothing is timed
proc pin_slack {pin scene {side early}} {
  set index [expr {$side eq "early" ? 2 : 3}]
  set worst ""
  foreach entry [edge_times report_slack $pin $scene] {
    foreach value [list [lindex $entry $index] [lindex $entry [expr {$index + 2}]]] {
      if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

# arrival of the rising clk edge at a clock pin, midway between early and
# late as the port budgets count it, so that the derates drop out
proc clock_arrival {pin scene} {
  foreach entry [edge_times report_arrival $pin $scene] {
    lassign $entry clock edge early late
    if {$clock eq "clk" && $edge eq "^" && [string is double -strict $early]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  fail "no rising clk edge reaches [get_full_name $pin] at $scene"
}

# the timer's pin of a database pin; instance names keep their escapes
proc timer_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[string map {\[ \\[ \] \\]} [[$iterm getMTerm] getName]]"]
  if {[llength $pin] != 1} {
    fail "no single timer pin for [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  return $pin
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc is_register {master} {
  regexp {^(S?DFF|SDF|DHL|DLL)} [$master getName]
}

# a register is gated if a clock gate lies between its clock pin and the port
proc behind_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# registers that launch into a net, back through combinational cells
# other starts (ports, tiles, other memories) are counted apart
proc launchers {net} {
  set name [$net getName]
  if {[dict exists $::launch_cache $name]} {
    return [dict get $::launch_cache $name]
  }
  dict set ::launch_cache $name {}
  set found {}
  set driver [driver_of $net]
  if {$driver eq ""} {
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      lappend found [$inst getName]
    } elseif {[$master isBlock]} {
      lappend found macro
    } elseif {![string match ICG* [$master getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[launchers [$pin getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::launch_cache $name $found
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set srams {}
foreach inst [$block getInsts] {
  if {[regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  fail "no SRAM macro in $stage"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

set ::launch_cache [dict create]
set register_times [dict create]
set other_corner [expr {$corner eq "fast" ? "slow" : "fast"}]
set rows {}
set total_low 0
set total_deficit 0.0
set total_low_other 0
foreach sram $srams {
  set name [$sram getName]
  set clock_pin ""
  set slacks {}
  set low 0
  set deficit 0.0
  set low_other 0
  set untimed 0
  set untimed_buses [dict create]
  set worst_setup ""
  set registers {}
  set other_starts 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [timer_pin $iterm]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_pin $pin
      continue
    }
    set slack [pin_slack $pin $corner]
    if {$slack eq ""} {
      incr untimed
      dict set untimed_buses [regsub {\[.*} [[$iterm getMTerm] getName] {}] 1
      continue
    }
    lappend slacks $slack
    if {$slack < $margin} {
      incr low
      set deficit [expr {$deficit + $margin - $slack}]
    }
    set slack_other [pin_slack $pin $other_corner]
    set setup [pin_slack $pin slow late]
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
      set worst_setup $setup
    }
    if {$slack_other ne "" && $slack_other < $margin} {
      incr low_other
    }
    foreach start [launchers [$iterm getNet]] {
      if {$start in {port macro}} {
        incr other_starts
      } else {
        lappend registers $start
      }
    }
  }
  if {$clock_pin eq ""} {
    fail "$name has no pin on a clock net"
  }
  if {![llength $slacks]} {
    fail "$name has no input with a hold check at $corner"
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    fail "$name has no register that launches into its inputs"
  }
  set sram_time [clock_arrival $clock_pin $corner]

  set launch_times {}
  set gated_times {}
  set open_times {}
  foreach register $registers {
    if {![dict exists $register_times $register]} {
      set inst [$block findInst $register]
      set clock_iterm [$inst findITerm CLK]
      set pin [timer_pin $clock_iterm]
      dict set register_times $register [list [clock_arrival $pin $corner] [behind_gate [$clock_iterm getNet]]]
    }
    lassign [dict get $register_times $register] time gated
    lappend launch_times $time
    if {$gated} {
      lappend gated_times $time
    } else {
      lappend open_times $time
    }
  }
  set gated_mean [expr {[llength $gated_times] ? [format %.1f [mean $gated_times]] : "-"}]
  set open_mean [expr {[llength $open_times] ? [format %.1f [mean $open_times]] : "-"}]
  set launch_mean [mean $launch_times]
  lappend rows [format "%-44s %4d %4d %7.0f %7.1f %7.1f %5d %7s %7.1f %5d %7.1f %7.1f %7.1f %6.1f %5.0f%% %7s %7s" \
    [regsub -all {\\} $name {}] [llength $slacks] $low $deficit [tcl::mathfunc::min {*}$slacks] [median $slacks] \
    $low_other [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}] $sram_time [llength $registers] $launch_mean \
    [tcl::mathfunc::min {*}$launch_times] [tcl::mathfunc::max {*}$launch_times] [expr {$sram_time - $launch_mean}] \
    [expr {100.0 * [llength $gated_times] / [llength $registers]}] $gated_mean $open_mean]
  if {$untimed || $other_starts} {
    lappend rows [format "  %s: %d inputs untimed (%s), %d cone starts at ports or macros" \
      [regsub -all {\\} $name {}] $untimed [join [dict keys $untimed_buses] {, }] $other_starts]
  }
  incr total_low $low
  set total_deficit [expr {$total_deficit + $deficit}]
  incr total_low_other $low_other
}

set lines {}
lappend lines "hold at the SRAM inputs, $run ($stage), $corner corner, margin $margin ps"
lappend lines "slack and arrival in ps, arrivals of the rising clk edge midway between early and late"
lappend lines [format "%-44s %4s %4s %7s %7s %7s %5s %7s %7s %5s %7s %7s %7s %6s %6s %7s %7s" \
  macro pins low short worst median "low" setup "macro" regs mean min max macro gated "gated" "open"]
lappend lines [format "%-44s %4s %4s %7s %7s %7s %5s %7s %7s %5s %7s %7s %7s %6s %6s %7s %7s" \
  "" "" $corner "sum" "" "" $other_corner slow "clock" "" launch launch launch later share mean mean]
lappend lines {*}$rows
lappend lines [format "inputs under %s ps: %d at %s, %.0f ps short in all, %d at %s" \
  $margin $total_low $corner $total_deficit $total_low_other $other_corner]

set report [build_path reports sram_hold_table.$stage.rpt]
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
