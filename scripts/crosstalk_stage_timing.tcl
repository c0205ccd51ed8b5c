source [file join [file dirname [info script]] checks common.tcl]

# Stage delays of the listed nets with every coupling grounded at the factor
# of the SPEF given (a copy scaled by spef_coupling.py, or dropped at 0), and
# at factor 1 the arrival windows and slews of their neighbours.

proc find_pin {name} {
  set patterns [list $name [string map {[ \\[ ] \\]} $name]]
  if {[regexp {^(.*)/([^/]*)$} $name -> path local]} {
    lappend patterns "[string map {[ \\[ ] \\]} $path]/$local"
  }
  foreach pattern $patterns {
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

proc pin_value {pin property} {
  set value [get_property $pin $property]
  expr {[string is double -strict $value] ? $value : ""}
}

proc edge_name {edge} {
  dict get {^ rise v fall} $edge
}

# the worst path through the driver's input and output, and through one
# receiver: arrival and slew at the three pins on the path's edges
proc stage_path {delay input output receiver} {
  # a register's clock pin starts its path
  set through [list -through $input]
  if {[get_property $input is_register_clock]} {
    set through [list -from $input]
  }
  if {$input ne $output} {
    lappend through -through $output
  }
  set paths [find_timing_paths -path_delay $delay {*}$through -through $receiver -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set found {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [$point pin]
    foreach {role wanted} [list input $input output $output receiver $receiver] {
      if {$pin eq $wanted && ![dict exists $found $role]} {
        set edge [edge_name [$point edge]]
        set side [expr {$delay eq "max" ? "max" : "min"}]
        dict set found $role [list [sta::time_sta_ui [$point arrival]] $edge \
          [pin_value $pin slew_${side}_$edge]]
      }
    }
  }
  # a path from a register starts at its output, so the clock pin's own
  # arrival is taken, on the rising edge of the flops in use
  if {![dict exists $found input] && [get_property $input is_register_clock]} {
    set side [expr {$delay eq "max" ? "max" : "min"}]
    dict set found input [list [pin_value $input arrival_${side}_rise] rise [pin_value $input slew_${side}_rise]]
  }
  return $found
}

set corner [require_env STAGE_CORNER]
set factor [require_env STAGE_FACTOR]
run_check crosstalk_stage_timing_[string tolower $corner]_$factor {
  set corner [require_env STAGE_CORNER]
  set factor [require_env STAGE_FACTOR]
  set design [require_env DESIGN_NAME]
  set delay [dict get {SS max FF min} $corner]
  set side [expr {$delay eq "max" ? "max" : "min"}]

  foreach lib [require_env [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    read_liberty [require_file $lib]
  }
  read_verilog [require_file [require_env STAGE_NETLIST]]
  link_design $design
  set options {}
  if {$factor == 0} {
    set options [list -coupling_reduction_factor 0]
  }
  read_spef {*}$options [require_file [require_env STAGE_SPEF]]
  require_annotation [file tail [require_env STAGE_SPEF]]
  set ::clock_tree_built 1
  read_sdc [require_file [require_env STAGE_SDC]]
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks [optional_env STAGE_CLOCK clk]] period]
  if {abs($period - [require_env CORE_PERIOD]) > 0.001} {
    error "the constraints give a core period of $period ps, not [require_env CORE_PERIOD]"
  }

  # the pins' arrival and slew properties need the timing brought up to date
  report_worst_slack -max > /dev/null

  # stages: name, driver input, driver output, receivers
  set output [open [require_env STAGE_REPORT].part w]
  set channel [open [require_file [require_env STAGE_PINS]]]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind eq "stage"} {
      lassign $fields - stage input_name output_name
      set input [find_pin $input_name]
      set driver [find_pin $output_name]

      # the input of the worst path through the driver, which the stage
      # list must name
      set worst [find_timing_paths -path_delay $delay -through $driver -sort_by_slack -group_path_count 1]
      set worst_input clock
      if {[llength $worst]} {
        set previous ""
        foreach point [get_property [lindex $worst 0] points] {
          if {[$point pin] eq $driver && $previous ne ""} {
            set worst_input [get_full_name $previous]
          }
          set previous [$point pin]
        }
      }
      puts $output [join [list worst $stage $worst_input] "\t"]
      foreach receiver_name [lrange $fields 4 end] {
        set receiver [find_pin $receiver_name]
        set found [stage_path $delay $input $driver $receiver]
        if {![dict exists $found input] || ![dict exists $found receiver]} {
          puts $output [join [list path $stage $receiver_name untimed] "\t"]
          continue
        }
        set capacitance ""
        if {![get_property $receiver is_port]} {
          set capacitance [get_property [$receiver liberty_port] capacitance]
        }
        puts $output [join [list path $stage $receiver_name {*}[dict get $found input] \
          {*}[expr {[dict exists $found output] ? [dict get $found output] : {{} {} {}}}] \
          {*}[dict get $found receiver] $capacitance] "\t"]
      }
    } elseif {$kind eq "neighbour" && $factor == 1} {
      # windows of the neighbour's driver pin over every clock
      lassign $fields - net driver_name
      set driver [find_pin $driver_name]
      set values {}
      foreach edge {rise fall} {
        foreach extreme {min max} {
          lappend values [pin_value $driver arrival_${extreme}_$edge]
        }
        lappend values [pin_value $driver slew_${side}_$edge]
      }
      puts $output [join [list neighbour $net $driver_name {*}$values] "\t"]
    } elseif {$kind eq "load" && $factor == 1} {
      lassign $fields - pin_name
      set pin [find_pin $pin_name]
      set capacitance ""
      if {![get_property $pin is_port]} {
        set capacitance [get_property [$pin liberty_port] capacitance]
      }
      puts $output [join [list load $pin_name $capacitance] "\t"]
    }
  }
  close $channel
  close $output
  file rename -force [require_env STAGE_REPORT].part [require_env STAGE_REPORT]
}
