set script_dir [file dirname [info script]]
source [file join $script_dir .. scripts checks common.tcl]

# couplings in the files' *CAP sections, as node pairs with a value
proc spef_couplings {spef} {
  set channel [open $spef]
  set count 0
  set in_caps 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set in_caps [string match {\*CAP*} $line]
    } elseif {$in_caps && [llength [split [string trim $line]]] == 4} {
      incr count
    }
  }
  close $channel
  return $count
}

# sums of report_net_couplings over the design, in fF
proc timer_couplings {} {
  sta::redirect_string_begin
  report_net_couplings
  set text [sta::redirect_string_end]
  if {![regexp {Wires have ([\d.]+) fF, coupled ([\d.]+)} $text -> total coupled]} {
    error "no sums in the coupling report: [string trim $text]"
  }
  list $total $coupled
}

proc worst_path {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "no $delay path"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set corner [require_env CROSSTALK_CORNER]
set flat [optional_env CROSSTALK_FLAT 0]
set level [require_env CROSSTALK_LEVEL]
set grade [require_env CORE_PERIOD]
set run [require_env CROSSTALK_RUN_NAME]
run_check crosstalk_[string tolower $corner]_$grade [list apply {{corner flat level grade run} {
  set started [clock seconds]
  set block [optional_env CROSSTALK_BLOCK htf_tile]
  set design [require_env DESIGN_NAME]
  set report [require_env CROSSTALK_REPORT]
  set check [dict get {SS setup TT setup FF hold} $corner]

  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    if {$flat && [string match $block* [file tail $lib]]} {
      continue
    }
    read_liberty [require_file $lib]
  }

  # parasitics with their couplings, from the flow's SPEF where it has them
  set spef [require_file [require_env CROSSTALK_SPEF]]
  set spef_count [spef_couplings $spef]
  set extracted 0
  if {$flat} {
    set block_spef [require_file [require_env CROSSTALK_BLOCK_SPEF]]
    set block_count [spef_couplings $block_spef]
    if {!$spef_count || !$block_count} {
      error "no couplings in [expr {$spef_count ? $block_spef : $spef}]; give a SPEF of the level with couplings"
    }
    read_verilog [require_file [require_env CROSSTALK_BLOCK_NETLIST]]
    read_verilog [require_file [require_env CROSSTALK_NETLIST]]
    link_design $design
    set copies [get_cells -filter "ref_name == $block" *]
    if {![llength $copies]} {
      error "no copy of $block in the top netlist"
    }
    foreach copy $copies {
      read_spef -keep_capacitive_coupling -path [get_full_name $copy] $block_spef
    }
    read_spef -keep_capacitive_coupling $spef
    set source "flat, [llength $copies] copies of $block, [file tail $block_spef] ($block_count couplings) and [file tail $spef] ($spef_count)"
  } elseif {$spef_count && ![optional_env CROSSTALK_EXTRACT 0]} {
    read_verilog [require_file [require_env CROSSTALK_NETLIST]]
    link_design $design
    read_spef -keep_capacitive_coupling $spef
    set source "$design, [file tail $spef] ($spef_count couplings)"
  } else {
    # a SPEF without couplings would time every wire as ground capacitance,
    # so the routed layout is extracted again with the couplings by pairs
    read_layout [require_env CROSSTALK_LAYOUT]
    extract_parasitics -ext_model_file [require_file [require_env RCX_RULES]] -pairs
    set spef [file rootname $report].spef
    write_spef $spef
    set spef_count [spef_couplings $spef]
    if {!$spef_count} {
      error "the extraction of [require_env CROSSTALK_LAYOUT] gave no couplings"
    }
    read_spef -keep_capacitive_coupling $spef
    set extracted 1
    set source "$design, extracted in this session into [file tail $spef] ($spef_count couplings)"
  }
  require_annotation $source
  lassign [timer_couplings] wire_ff coupled_ff
  if {$coupled_ff <= 0} {
    error "the timer holds no coupling capacitance from $source"
  }

  set ::clock_tree_built 1
  read_sdc [require_file [require_env CROSSTALK_SDC]]
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks [optional_env CROSSTALK_CLOCK clk]] period]
  if {abs($period - $grade) > 0.001} {
    error "the constraints give a core period of $period ps, not the grade of $grade"
  }

  # plain timing, then the router's terms of switching neighbours with its
  # other sign-off factors left out, so that only the couplings differ
  set plain [list [worst_slack -max] [worst_slack -min]]
  set_signoff_aim -coupling 2
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
  set off_setup [worst_path max]
  set off_hold [worst_path min]
  foreach value $plain other [list [lindex $off_setup 0] [lindex $off_hold 0]] {
    if {abs($value - $other) > 0.01} {
      error [format "coupling off gives %.2f ps where plain timing gives %.2f" $other $value]
    }
  }
  set paths [file rootname $report]_paths.rpt
  set channel [open $paths w]
  puts $channel "coupling off"
  close $channel
  report_checks -path_delay max -fields {slew cap} -digits 2 >> $paths
  report_checks -path_delay min -fields {slew cap} -digits 2 >> $paths

  set_signoff_parts -crosstalk_terms 1
  set on_setup [worst_path max]
  set on_hold [worst_path min]
  set channel [open $paths a]
  puts $channel "coupling on"
  close $channel
  report_checks -path_delay max -fields {slew cap} -digits 2 >> $paths
  report_checks -path_delay min -fields {slew cap} -digits 2 >> $paths
  if {[lindex $on_setup 0] == [lindex $off_setup 0] && [lindex $on_hold 0] == [lindex $off_hold 0]} {
    error "the coupling terms moved no slack"
  }
  set seconds [expr {[clock seconds] - $started}]

  # the report, and the rows of the table for this corner's own check
  set rows [open [file rootname $report].rows w]
  set channel [open $report w]
  puts $channel "crosstalk timing of $level at $corner, grade $grade ps, run $run"
  puts $channel "parasitics: $source"
  puts $channel [format "timer: %.1f fF of wire, %.1f fF of it coupled" $wire_ff $coupled_ff]
  puts $channel "router terms: [get_signoff_aim], parts [get_signoff_parts]"
  puts $channel "session: $seconds s"
  puts $channel ""
  set widths {6 9 10 10 8}
  set line ""
  foreach width $widths value {check coupling slack_ps delta_ps path} {
    append line [format "%-${width}s " $value]
  }
  puts $channel [string trimright $line]
  foreach {name off on} [list setup $off_setup $on_setup hold $off_hold $on_hold] {
    lassign $off off_slack off_start off_end
    lassign $on on_slack on_start on_end
    puts $channel [format "%-6s %-9s %10.2f %10s  %s -> %s" $name off $off_slack "" $off_start $off_end]
    puts $channel [format "%-6s %-9s %10.2f %10.2f  %s -> %s" $name on $on_slack [expr {$on_slack - $off_slack}] \
      $on_start $on_end]
    if {$name eq $check} {
      foreach state {off on} slack [list $off_slack $on_slack] start [list $off_start $on_start] \
          end [list $off_end $on_end] {
        puts $rows [format "| %s | %s | %s | %s | %s | %s | %.2f | %s -> %s |" $run $level $grade \
          $corner $check $state $slack $start $end]
      }
    }
  }
  close $channel
  close $rows

  # the check: the checked kind of this corner, with the terms on
  set floor [optional_env CROSSTALK_FLOOR 0]
  set on_slack [lindex [dict get [list setup $on_setup hold $on_hold] $check] 0]
  if {$on_slack < $floor} {
    fail [format "%s slack %.2f ps with coupling at %s, %s ps, under %s ps on %s -> %s" $check $on_slack \
      $corner $grade $floor {*}[lrange [dict get [list setup $on_setup hold $on_hold] $check] 1 2]]
  }
  puts "crosstalk $level $corner $grade: [format {setup %.2f / %.2f, hold %.2f / %.2f ps off / on} \
    [lindex $off_setup 0] [lindex $on_setup 0] [lindex $off_hold 0] [lindex $on_hold 0]], $seconds s"
}} $corner $flat $level $grade $run]
