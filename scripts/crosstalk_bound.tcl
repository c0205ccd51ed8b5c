source [file join [file dirname [info script]] checks common.tcl]

# Every coupling capacitance is grounded at the bound's factor for setup
# (BOUND_COUPLING_FACTOR), as if each neighbour switched against the victim,
# and dropped for hold, as if each switched with it. The slacks of the ends
# that the router timed with its coupling terms are read for the same start
# and end, once at a factor of 1 (BOUND_FACTOR=1) and then at the bound,
# which writes the table.

proc find_pin {name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin]} {
      return $pin
    }
    set port [get_ports -quiet $pattern]
    if {[llength $port]} {
      return $port
    }
  }
  error "no pin or port $name"
}

proc path_slack {delay start end} {
  set paths [find_timing_paths -path_delay $delay -from $start -to $end]
  if {![llength $paths]} {
    set paths [find_timing_paths -path_delay $delay -from [get_cells -of_objects $start] -to $end]
  }
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc path_kind {start end} {
  set from [expr {[llength [get_ports -quiet $start]] ? "port" : "reg"}]
  set to [expr {[llength [get_ports -quiet $end]] ? "port" : "reg"}]
  return $from-$to
}

# read_spef takes no coupling factor over 1, so a larger factor is read
# from a copy of the SPEF with every coupling value scaled
proc scaled_spef {path factor folder} {
  if {$factor <= 1} {
    return $path
  }
  set copy [file join $folder "[file rootname [file tail $path]]_coupling_$factor.spef"]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
    return $copy
  }
  set input [open $path]
  set output [open $copy.part w]
  set in_caps 0
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set in_caps [string match {\*CAP*} $line]
    } elseif {$in_caps} {
      set fields [split [string trim $line]]
      if {[llength $fields] == 4} {
        set line [join [lreplace $fields 3 3 [expr {[lindex $fields 3] * $factor}]]]
        incr scaled
      }
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    file delete $copy.part
    error "no couplings in $path"
  }
  file rename -force $copy.part $copy
  return $copy
}

proc read_parasitics {factor flat block folder} {
  set reduction [expr {min($factor, 1)}]
  if {$flat} {
    set block_spef [scaled_spef [require_file [require_env BOUND_BLOCK_SPEF]] $factor $folder]
    foreach copy [get_cells -filter "ref_name == $block" *] {
      read_spef -path [get_full_name $copy] -coupling_reduction_factor $reduction $block_spef
    }
  }
  read_spef -coupling_reduction_factor $reduction [scaled_spef [require_file [require_env BOUND_SPEF]] $factor $folder]
}

proc bound {} {
  set corner [require_env BOUND_CORNER]
  set flat [optional_env BOUND_FLAT 0]
  set design [require_env DESIGN_NAME]
  set block [optional_env BOUND_BLOCK htf_tile]
  set check [dict get {SS setup TT setup FF hold} $corner]
  set delay [dict get {setup max hold min} $check]
  set factor [dict get [list setup [require_env BOUND_COUPLING_FACTOR] hold 0] $check]
  set count [optional_env BOUND_COUNT 40]
  set report [require_env BOUND_REPORT]

  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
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
  set ::clock_tree_built 1
  read_sdc [require_file [require_env BOUND_SDC]]
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]
  if {abs($period - [require_env CORE_PERIOD]) > 0.001} {
    error "the constraints give a core period of $period ps, not [require_env CORE_PERIOD]"
  }

  # the router's ends: end, start, slack on, slack off, class
  set rows {}
  set channel [open [require_file [require_env BOUND_ENDS]]]
  while {[gets $channel line] >= 0} {
    lappend rows [lrange [split $line "\t"] 0 4]
  }
  close $channel
  # with no failing end only the level's worst slack is compared

  # the worst ends overall and the worst of each class
  set chosen [lrange $rows 0 [expr {$count - 1}]]
  set classes {}
  foreach row $rows {
    set class [lindex $row 4]
    if {$class ni $classes} {
      lappend classes $class
      if {$row ni $chosen} {
        lappend chosen $row
      }
    }
  }

  # one reading a session, so that no parasitics of another reading remain
  set reading [optional_env BOUND_FACTOR $factor]
  read_parasitics $reading $flat $block [file dirname $report]
  set readings [file rootname $report].factor_$reading.tsv
  set channel [open $readings w]
  puts $channel [join [list worst [expr {$delay eq "max" ? [worst_slack -max] : [worst_slack -min]}]] "\t"]
  foreach row $chosen {
    lassign $row end start
    set slack [path_slack $delay [find_pin $start] [find_pin $end]]
    puts $channel [join [list $end $slack [path_kind $start $end]] "\t"]
  }
  close $channel
  if {$reading != $factor} {
    return
  }

  set slacks {}
  foreach value [list 1 $factor] {
    set channel [open [require_file [file rootname $report].factor_$value.tsv]]
    while {[gets $channel line] >= 0} {
      lassign [split $line "\t"] end slack kind
      if {$end eq "worst"} {
        dict set slacks worst $value $slack
      } else {
        dict set slacks $value $end $slack
        dict set slacks kind $end $kind
      }
    }
    close $channel
  }

  # a router's figure beyond the bound is flagged
  set lines {}
  lappend lines "$check at $corner, grade [require_env CORE_PERIOD] ps, [expr {$flat ? "flat" : $design}],\
    coupling grounded at factor $factor against the router's terms"
  lappend lines [format "worst slack of the level: %.2f ps at factor 1, %.2f at factor %s" \
    [dict get $slacks worst 1] [dict get $slacks worst $factor] $factor]
  lappend lines ""
  lappend lines [format "%-10s %-9s %9s %9s %9s %9s %9s %9s  %-8s %s" class kind router_off router_on \
    factor_1 bound router_d bound_d beyond end]
  set beyond_count 0
  set untimed 0
  foreach row $chosen {
    lassign $row end start on off class
    set plain [dict get $slacks 1 $end]
    set bound [dict get $slacks $factor $end]
    if {$plain eq "" || $bound eq ""} {
      lappend lines [format "%-10s %-9s %9.2f %9.2f %9s %9s %9s %9s  %-8s %s" $class [dict get $slacks kind $end] \
        $off $on - - - - untimed $end]
      incr untimed
      continue
    }
    set router_delta [expr {$on - $off}]
    set bound_delta [expr {$bound - $plain}]
    set beyond [expr {$router_delta < $bound_delta - 0.5 ? "yes" : "no"}]
    if {$beyond eq "yes"} {
      incr beyond_count
    }
    lappend lines [format "%-10s %-9s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f  %-8s %s" $class \
      [dict get $slacks kind $end] $off $on $plain $bound $router_delta $bound_delta $beyond $end]
  }
  lappend lines ""
  if {[llength $chosen]} {
    lappend lines "$beyond_count of [llength $chosen] ends: the router's terms take more slack than the bound\
      (router_d under bound_d by over 0.5 ps); $untimed not timed by OpenSTA"
  } else {
    lappend lines "no end fails with the router's terms, so only the worst slack is compared"
  }
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

run_check crosstalk_bound bound
