set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]

# Setup is timed with every coupling capacitance grounded at the bound's
# factor (BOUND_COUPLING_FACTOR), as if each neighbour switched against the
# net, and hold with every coupling dropped, as if each switched with it.
# The SPEF files keep their couplings, and the scaled copy is written beside
# the report.
proc scaled_spef {spef folder} {
  set factor [require_env BOUND_COUPLING_FACTOR]
  if {![string is double -strict $factor] || $factor < 2} {
    error "BOUND_COUPLING_FACTOR $factor is under 2"
  }
  set copy [file join $folder "[file rootname [file tail $spef]]_coupling_$factor.spef"]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
    exec python3 [file join $::script_dir .. spef_coupling.py] $factor $spef $copy
  }
  return $copy
}

proc read_parasitics {check flat block folder} {
  set spefs {}
  if {$flat} {
    lappend spefs block [require_file [require_env BOUND_BLOCK_SPEF]]
  }
  lappend spefs level [require_file [require_env BOUND_SPEF]]
  foreach {kind spef} $spefs {
    set options {}
    if {$check eq "setup"} {
      set spef [scaled_spef $spef $folder]
    } else {
      set options [list -coupling_reduction_factor 0]
    }
    if {$kind eq "block"} {
      set copies [get_cells -filter "ref_name == $block" *]
      if {![llength $copies]} {
        error "no copy of $block in the netlist"
      }
      foreach copy $copies {
        read_spef -path [get_full_name $copy] {*}$options $spef
      }
    } else {
      read_spef {*}$options $spef
    }
  }
}

set corner [require_env BOUND_CORNER]
set grade [require_env CORE_PERIOD]
run_check coupling_bound_[string tolower $corner]_$grade {
  set corner [require_env BOUND_CORNER]
  set grade [require_env CORE_PERIOD]
  set flat [optional_env BOUND_FLAT 0]
  set design [require_env DESIGN_NAME]
  set block [optional_env BOUND_BLOCK htf_tile]
  set report [require_env BOUND_REPORT]
  set check [dict get {SS setup FF hold} $corner]

  foreach lib [require_env [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    if {$flat && [string match $block* [file tail $lib]]} {
      continue
    }
    read_liberty [require_file $lib]
  }
  if {$flat} {
    read_verilog [require_file [require_env BOUND_BLOCK_NETLIST]]
  }
  read_verilog [require_file [require_env BOUND_NETLIST]]
  link_design $design
  read_parasitics $check $flat $block [file dirname $report]
  # the timer counts every net across a tile's edge as partly annotated in
  # flat timing, so annotation is held in the other modes, on the same files
  if {!$flat} {
    require_annotation "[file tail [require_env BOUND_SPEF]] at the coupling bound"
  }
  set ::clock_tree_built 1
  read_sdc [require_file [require_env BOUND_SDC]]
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]
  if {abs($period - $grade) > 0.001} {
    error "the constraints give a core period of $period ps, not the grade of $grade"
  }

  set delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "no $check path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  report_checks -path_delay $delay -fields {slew cap} -digits 2 > [file rootname $report]_paths.rpt

  set channel [open $report w]
  puts $channel [format "| %s | %s | %s | %s | %.2f | %s -> %s |" [optional_env BOUND_LEVEL $design] $grade \
    $corner $check $slack $start $end]
  close $channel
  if {$slack < 0} {
    fail [format "%s slack %.2f ps under the coupling bound at %s, %s ps, on %s -> %s" $check $slack \
      $corner $grade $start $end]
  }
}
