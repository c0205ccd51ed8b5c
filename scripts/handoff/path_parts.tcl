proc strip_prefix {name prefix} {
  if {$prefix ne "" && [string first $prefix $name] == 0} {
    return [string range $name [string length $prefix] end]
  }
  return $name
}

proc clock_pin_of {inst} {
  set pins [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
  if {[llength $pins] != 1} {
    error "[get_full_name $inst] has [llength $pins] register clock pins"
  }
  return [lindex $pins 0]
}

# earliest and latest arrival of either edge, or none for a pin that no
# clocked path reaches
proc pin_window {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {$time eq "" || abs($time) > 1e20} {
      return none
    }
    lappend times $time
  }
  format "early %.3f late %.3f" [expr {min([lindex $times 0], [lindex $times 1])}] \
    [expr {max([lindex $times 2], [lindex $times 3])}]
}

# the three lines of the required time that the path object lacks
proc required_lines {text} {
  set found {}
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$} $line -> value]} {
      dict lappend found uncertainty $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism$} $line -> value]} {
      dict lappend found crpr $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library setup time$} $line -> value]} {
      dict lappend found setup $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)$} $line -> value time edge]} {
      lappend edges $edge $time
    }
  }
  if {$edges ne [list rise [lindex $edges 1] rise [lindex $edges 3]]} {
    error "not a path between rising clock edges ($edges)"
  }
  foreach item {uncertainty setup} {
    if {![dict exists $found $item] || [llength [dict get $found $item]] != 1} {
      error "the path report has no single line for $item"
    }
  }
  if {![dict exists $found crpr]} {
    dict set found crpr 0.0
  } elseif {[llength [dict get $found crpr]] != 1} {
    error "the path report has several lines for the common clock credit"
  }
  list [expr {[lindex $edges 3] - [lindex $edges 1]}] [expr {-[dict get $found uncertainty]}] \
    [dict get $found crpr] [expr {-[dict get $found setup]}]
}

# one setup path split into its parts, with the clock at the block's pin
# given as {late early slew}
proc report_path_parts {label selection prefix pin_clock} {
  set paths [find_timing_paths -path_delay max {*}$selection]
  if {[llength $paths] != 1} {
    error "$label: [llength $paths] paths for the selection"
  }
  set path [lindex $paths 0]
  sta::redirect_string_begin
  report_checks -path_delay max -format full_clock_expanded -digits 3 {*}$selection
  set text [sta::redirect_string_end]
  lassign [required_lines $text] period uncertainty crpr setup

  set points [get_property $path points]
  set start [get_cells -of_objects [get_property [lindex $points 0] pin]]
  set end_pin [get_property $path endpoint]
  set launch [get_property [clock_pin_of $start] arrival_max_rise]
  set capture [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  set slack [get_property $path slack]
  lassign $pin_clock pin_late pin_early pin_slew

  if {abs($period + $capture + $crpr - $uncertainty - $setup - $required) > 0.01} {
    error "$label: the parts of the required time do not add up to [format %.3f $required]"
  }
  if {abs($required - $arrival - $slack) > 0.01} {
    error "$label: slack [format %.3f $slack] is not required less arrival"
  }
  foreach {name value} [list slack $slack period $period pin_late $pin_late pin_early $pin_early \
      pin_slew $pin_slew tree_late [expr {$launch - $pin_late}] tree_early [expr {$capture - $pin_early}] \
      crpr $crpr setup $setup uncertainty $uncertainty data [expr {$arrival - $launch}]] {
    puts [format "part %s %s %.3f" $label $name $value]
  }

  # stages from the launch clock pin, and the windows of the other inputs
  # of each gate on the way
  puts [format "stage %s %s %s %.3f" $label [strip_prefix [get_full_name [clock_pin_of $start]] $prefix] \
    [get_property $start ref_name] $launch]
  foreach point $points {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set name [strip_prefix [get_full_name $pin] $prefix]
    puts [format "stage %s %s %s %.3f" $label $name [get_property $cell ref_name] [get_property $point arrival]]
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq [get_full_name $end_pin]} {
      continue
    }
    puts "window $label $name path [pin_window $pin]"
    foreach side [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $side] eq [get_full_name $pin] || [sta::pin_sim_logic_value $side] in {0 1}} {
        continue
      }
      puts "window $label [strip_prefix [get_full_name $side] $prefix] side [pin_window $side]"
    }
  }
  return $points
}
