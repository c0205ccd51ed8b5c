proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc build_path {args} {
  file join $::env(BUILD_DIR) {*}$args
}

proc read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_sdc $sdc
  if {[info procs adjust_constraints] ne ""} {
    adjust_constraints
  }
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc apply_settings {} {
  set_thread_count $::env(NUM_CORES)
  set_dont_use $::env(DONT_USE_CELLS)
  set free [setting LAYOUT_FREE_CELLS]
  if {$free ne ""} {
    unset_dont_use $free
  }
  source_hook LAYOUT_TOOL_TCL
  source [file join $::env(BLOCK_DIR) setup.tcl]
}

# needs the routing tracks
proc routing_settings {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
}

# a stage reads the database of the one before it
proc load_stage {name {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_libraries
  read_db [build_path db $name.odb]
  apply_settings
  read_constraints
  routing_settings
}

proc load_netlist {netlist} {
  set ::clock_tree_built 0
  read_libraries
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
  apply_settings
  read_constraints
}

# RC extraction reaches the timer through a SPEF file, read for each corner
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [build_path parasitics $name.spef]
  file mkdir [file dirname $spef]
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc save_stage {name} {
  write_db [build_path db $name.odb]
}

proc source_hook {name} {
  set script [setting $name]
  if {$script ne ""} {
    source $script
  }
}

proc repair_timing_both {} {
  repair_timing -setup -hold \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)
}

proc report_stage {name} {
  set file [build_path reports $name.rpt]
  file mkdir [file dirname $file]
  set out [open $file w]
  foreach corner $::corners {
    set setup [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $out [format "%-5s setup %8.1f tns %10.1f hold %8.1f" $corner $setup $tns $hold]
  }
  close $out
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_cell_usage >> $file
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > [build_path reports $name.setup.rpt]
  report_checks -path_delay min -group_path_count 10 -sort_by_slack > [build_path reports $name.hold.rpt]
  report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack \
    > [build_path reports $name.ends.rpt]
}

# where the instances of each named group were placed, to check the plan
proc report_groups {groups file} {
  set out [open $file w]
  set block [ord::get_db_block]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {name pattern} $groups {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
      }
    }
    if {![llength $xs]} {
      puts $out [format "%-12s no instances" $name]
      continue
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set count [llength $xs]
    set low [expr {int($count * 0.1)}]
    set high [expr {int($count * 0.9)}]
    puts $out [format "%-12s %6d cells  x %6.1f to %6.1f (median %6.1f)  y %6.1f to %6.1f (median %6.1f)" \
      $name $count [lindex $xs $low] [lindex $xs $high] [lindex $xs [expr {$count / 2}]] \
      [lindex $ys $low] [lindex $ys $high] [lindex $ys [expr {$count / 2}]]]
  }
  close $out
}

# long hops
# signal nets whose pins span LONG_NET_LENGTH um or more
proc long_nets {} {
  set length [setting LONG_NET_LENGTH 0]
  set nets {}
  if {$length <= 0} {
    return $nets
  }
  set limit [expr {round($length * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] >= $limit && ![clock_pin_on $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# gated clocks are signal nets until the tree is built
proc clock_pin_on {net} {
  foreach pin [$net getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk wclk rclk GCLK}} {
      return 1
    }
  }
  return 0
}

# the first class of ::hop_classes that the net's driver or a load
# matches, by instance name
proc hop_class {net} {
  if {![info exists ::hop_classes]} {
    return other
  }
  set names [lmap pin [$net getITerms] { string map {\\ {}} [[$pin getInst] getName] }]
  foreach {class patterns} $::hop_classes {
    foreach name $names {
      if {[matches_any $name $patterns]} {
        return $class
      }
    }
  }
  return other
}

proc output_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# The first stage of a long hop is its slowest and the one that crosstalk
# slows most, so its driver must be strong. Registers and repeaters take
# their x4 twin in the same flavour, and every other driver, macros' pins
# included, gets a BUFx4f beside it.
proc drive_long_nets {nets stage} {
  if {![llength $nets]} {
    return
  }
  set sized 0
  set buffered 0
  set log [open [build_path reports $stage.long_hops.tsv] w]
  puts $log "net\tclass\tdriver\taction\tdetail"
  foreach net $nets {
    set driver [output_pin $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    if {[regexp {^(SDFH|INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> kind size flavour]} {
      if {$size >= 4} {
        continue
      }
      set twin [dict get {SDFH SDFHx4 INV INVx4 BUF BUFx4f} $kind]_ASAP7_75t_$flavour
      if {[$inst isDoNotTouch]} {
        continue
      }
      replace_cell [$inst getName] $twin
      puts $log "[$net getName]\t[hop_class $net]\t[$inst getName]\tsized\t$master"
      incr sized
      continue
    }
    if {![[$inst getMaster] isBlock] && [regexp {x(\d+)} $master -> size] && $size >= 4} {
      continue
    }
    set flavour [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> found] ? $found : "R"}]
    set box [$driver getBBox]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_$flavour \
      -location $location -buffer_name hop_buffer -net_name hop_net]
    if {[catch {get_full_name $buffer} name]} {
      set name [$buffer getName]
    }
    puts $log "[$net getName]\t[hop_class $net]\t[$inst getName]\tbuffered\t$name"
    incr buffered
  }
  close $log
  puts "long hops: [llength $nets] nets, $sized drivers sized, $buffered buffers beside drivers"
  detailed_placement
}

# Long hops keep to the layers of LONG_NET_LAYERS, so that none runs on the
# thin lower layers. The range is set again at every stage, since repair
# makes new nets.
proc hold_long_nets {} {
  set layers [setting LONG_NET_LAYERS]
  if {$layers eq "" || [info procs net_layer_range] eq ""} {
    return
  }
  set nets [long_nets]
  net_layer_range [lmap net $nets { $net getName }] $layers
  puts "long hops: [llength $nets] nets held to $layers"
}

# Buses across the array: the nets from each register of BUS_SPACING_REGISTERS
# back through its repeaters to the logic that drives them keep one free
# track to either side on the layers of BUS_SPACING_LAYERS, so that their
# neighbours couple less. New repeaters make new nets, so every stage that
# routes sets the rule again.
proc space_bus_nets {} {
  set patterns [setting BUS_SPACING_REGISTERS]
  if {$patterns eq ""} {
    return
  }
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule bus_spacing]
  if {$rule eq "NULL"} {
    create_ndr -name bus_spacing -spacing [list $::env(BUS_SPACING_LAYERS) *2]
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {![matches_any [string map {\\ {}} [$inst getName]] $patterns]} {
      continue
    }
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      set driver [output_pin $net]
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach net $nets {
    assign_ndr -ndr bus_spacing -net [$net getName]
  }
  puts "bus spacing: [llength $nets] nets of $patterns"
}
