source [file join [file dirname [info script]] checks common.tcl]

set corner [require_env BUDGET_CORNER]
set clock [optional_env BUDGET_CLOCK clk]
set block_module [optional_env BUDGET_BLOCK htf_tile]
# a session that stops early leaves no table
set report [require_env BUDGET_REPORT]
file delete $report
set run [require_env BUDGET_RUN]

# design, flat over both levels
foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
  if {![string match $block_module* [file tail $lib]]} {
    read_liberty [require_file $lib]
  }
}
set ::clock_tree_built 1
read_verilog [require_file [require_env BUDGET_BLOCK_NETLIST]]
read_verilog [require_file [require_env BUDGET_TOP_NETLIST]]
link_design [optional_env DESIGN_NAME htf_top]
set copies [get_cells -filter "ref_name == $block_module" *]
if {![llength $copies]} {
  error "no copy of $block_module in the top netlist"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] [require_file [require_env BUDGET_BLOCK_SPEF]]
}
read_spef [require_file [require_env BUDGET_TOP_SPEF]]
require_annotation "the SPEF of both levels"

# the constraints find the mean clock arrival as they are read, so the
# parasitics come first
read_sdc [require_file [require_env BUDGET_SDC]]
set_propagated_clock [all_clocks]

# a what-if (cells swapped, say) is sourced here, before any arrival is read
set variant [optional_env BUDGET_VARIANT]
if {$variant ne ""} {
  source [require_file $variant]
}

# Clock path of a net, from the clock port down: one {cell input output} for
# each buffer or gate, and {copy pin pin} where it enters a tile copy. Paths
# are kept by net, since most leaves share one.
proc stages_above {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    error "no net at [get_full_name $pin]"
  }
  set name [get_full_name $net]
  if {[info exists ::paths($name)]} {
    return $::paths($name)
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    switch -glob [get_property $cell ref_name] {
      BUF* { set input [get_pins [get_full_name $cell]/A] }
      ICG* { set input [get_pins [get_full_name $cell]/CLK] }
      default { error "unexpected cell [get_property $cell ref_name] ([get_full_name $cell]) on the clock tree" }
    }
    set stage [list [get_full_name $cell] $input $driver]
  } elseif {[string first / $name] >= 0} {
    # a net inside a copy that its port drives, of the port's name
    set input [get_pins -quiet $name]
    if {![llength $input]} {
      error "no driver on clock net $name"
    }
    set stage [list [file dirname $name] $input $input]
  } elseif {[llength [get_ports -quiet -of_objects $net]]} {
    set ::paths($name) {}
    return {}
  } else {
    error "no driver on clock net $name"
  }
  set stages [concat [stages_above $input] [list $stage]]
  set ::paths($name) $stages
  return $stages
}

proc arrival {pin mode} {
  set value [get_property $pin arrival_${mode}_rise]
  if {$value eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# group and gating of a leaf from its path, kept by net
proc classify {sink} {
  set net [get_full_name [get_nets -of_objects $sink]]
  if {[info exists ::groups_by_net($net)]} {
    return $::groups_by_net($net)
  }
  set stages [stages_above $sink]
  set side ""
  set gated 0
  foreach stage $stages {
    lassign $stage cell input output
    if {[regexp {^clock_(west|east)_} $cell -> found]} {
      set side $found
    }
    if {$input ne $output && [string match ICG* [get_property [get_cells $cell] ref_name]]} {
      set gated 1
    }
  }
  if {[string first / [get_full_name [get_cells -of_objects $sink]]] >= 0} {
    set side tiles
  }
  if {$side eq ""} {
    error "no branch above [get_full_name $sink]"
  }
  set ::groups_by_net($net) [list $side [expr {$gated ? "gated" : "ungated"}]]
  return $::groups_by_net($net)
}

proc add {name key value} {
  upvar $name table
  if {![dict exists $table $key]} {
    dict set table $key 0
  }
  dict set table $key [expr {[dict get $table $key] + $value}]
}

# Segments of one leaf's insertion, each with the delay of its cells and of
# the wires into them. A clock gate's input wire counts in the tree above it,
# and the branch to a tile copy ends at the copy's clock pin.
proc segments {sink stages mode} {
  set times [dict create]
  set cells [dict create]
  set last 0.0
  set level 0
  set tree "tree to gate or leaf"
  foreach stage $stages {
    lassign $stage cell input output
    set time [arrival $input $mode]
    if {$input eq $output} {
      add times branch [expr {$time - $last}]
      set last $time
      continue
    }
    set master [get_property [get_cells $cell] ref_name]
    if {[string match clock_trunk_* $cell]} {
      set segment trunk
    } elseif {[regexp {^clock_(west|east|pad|tile|column)_} $cell]} {
      set segment branch
    } else {
      set segment $tree
    }
    add times $segment [expr {$time - $last}]
    set last $time
    if {[string match ICG* $master]} {
      incr level
      set segment "gate $level"
      set tree "tree below gate $level"
    }
    set time [arrival $output $mode]
    add times $segment [expr {$time - $last}]
    add cells $segment 1
    set last $time
  }
  set time [arrival $sink $mode]
  add times $tree [expr {$time - $last}]
  add cells $tree 0
  dict set times total $time
  return [list $times $cells]
}

# leaves of the clock, macros and gates aside
set groups {}
set tile_late {}
set tile_count {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
    continue
  }
  set group [classify $pin]
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 sum 0.0 late_sum 0.0 latest -1e9 earliest 1e9]
  }
  set stats [dict get $groups $group]
  dict incr stats count
  dict set stats sum [expr {[dict get $stats sum] + ($late + $early) / 2.0}]
  dict set stats late_sum [expr {[dict get $stats late_sum] + $late}]
  if {$late > [dict get $stats latest]} {
    dict set stats latest $late
    dict set stats latest_pin $pin
  }
  if {$early < [dict get $stats earliest]} {
    dict set stats earliest $early
    dict set stats earliest_pin $pin
  }
  dict set groups $group $stats
  if {[lindex $group 0] eq "tiles"} {
    set copy [file dirname [get_full_name [get_cells -of_objects $pin]]]
    while {[file dirname $copy] ne "."} {
      set copy [file dirname $copy]
    }
    add tile_late $copy $late
    add tile_count $copy 1
  }
}
if {![dict size $groups]} {
  error "no flop on clock $clock"
}

# groups in a fixed order, so that the rows of every run match
set order {}
foreach side {west east tiles} {
  foreach gating {gated ungated} {
    if {[dict exists $groups [list $side $gating]]} {
      lappend order [list $side $gating]
    }
  }
}

# segments of each group's latest leaf at late arrivals and of its earliest
# leaf at early ones
set breakdown [dict create]
set levels 0
foreach group $order {
  foreach {which mode} {latest max earliest min} {
    set pin [dict get $groups $group ${which}_pin]
    lassign [segments $pin [stages_above $pin] $mode] times cells
    dict set breakdown $group $which [list $times $cells]
    foreach segment [dict keys $times] {
      if {[regexp {^gate (\d+)$} $segment -> level]} {
        set levels [expr {max($levels, $level)}]
      }
    }
  }
}
set rows [list trunk branch "tree to gate or leaf"]
for {set level 1} {$level <= $levels} {incr level} {
  lappend rows "gate $level" "tree below gate $level"
}

set out [open $report.partial w]
proc emit {out line} {
  puts $line
  puts $out $line
}
proc row {out widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%-${width}s " $value]
  }
  emit $out [string trimright $line]
}

set all_latest [tcl::mathfunc::max {*}[lmap group $order { dict get $groups $group latest }]]
set all_earliest [tcl::mathfunc::min {*}[lmap group $order { dict get $groups $group earliest }]]
emit $out "clock $clock at $corner, $run, flat with [llength $copies] copies of $block_module, 5% derates"
emit $out [format "latest insertion %.1f ps, earliest %.1f ps, skew %.1f ps" \
  $all_latest $all_earliest [expr {$all_latest - $all_earliest}]]
emit $out ""

set widths [concat 24 [lrepeat [llength $order] 15]]
set heading [concat group [lmap group $order { join $group " " }]]
row $out $widths $heading
row $out $widths [concat flops [lmap group $order { dict get $groups $group count }]]
row $out $widths [concat earliest [lmap group $order { format %.1f [dict get $groups $group earliest] }]]
row $out $widths [concat [list "mean, midway"] [lmap group $order { format %.1f [expr {[dict get $groups $group sum] / [dict get $groups $group count]}] }]]
row $out $widths [concat [list "mean, late"] [lmap group $order { format %.1f [expr {[dict get $groups $group late_sum] / [dict get $groups $group count]}] }]]
row $out $widths [concat latest [lmap group $order { format %.1f [dict get $groups $group latest] }]]

foreach {which title} {latest "latest leaf, late arrivals, ps (cells)" earliest "earliest leaf, early arrivals, ps (cells)"} {
  emit $out ""
  emit $out $title
  row $out $widths $heading
  foreach segment [concat $rows total] {
    set values [list $segment]
    foreach group $order {
      lassign [dict get $breakdown $group $which] times cells
      if {![dict exists $times $segment]} {
        lappend values -
      } elseif {$segment eq "total"} {
        lappend values [format %.1f [dict get $times $segment]]
      } else {
        lappend values [format "%.1f (%d)" [dict get $times $segment] [dict get $cells $segment]]
      }
    }
    row $out $widths $values
  }
}

emit $out ""
foreach group $order {
  foreach which {latest earliest} {
    emit $out "$which [join $group { }]: [get_full_name [dict get $groups $group ${which}_pin]]"
  }
}

# roots of the branches
emit $out ""
emit $out "branch roots, ps"
row $out {24 10 10} {root early late}
set roots [list "trunk's end" clock_trunk_5/Y]
foreach side {west east} {
  set tap [lindex [lsort -dictionary [lmap cell [get_cells clock_${side}_*] { get_full_name $cell }]] end]
  set pads [get_cells -quiet clock_pad_*]
  foreach pad $pads {
    set feed [get_full_name [get_nets -of_objects [get_pins [get_full_name $pad]/A]]]
    if {$feed eq "${tap}_net"} {
      set tap [get_full_name $pad]
    }
  }
  lappend roots "$side tap" $tap/Y
}
foreach copy [lsort -dictionary [lmap copy $copies { get_full_name $copy }]] {
  lappend roots "$copy pin" $copy/clk
}
foreach {name pin} $roots {
  set pin [get_pins $pin]
  row $out {24 10 10} [list $name [format %.1f [arrival $pin min]] [format %.1f [arrival $pin max]]]
}

# what the branch balance counts as TILE_CLOCK_LATENCY
set below 0.0
set count 0
dict for {copy sum} $tile_late {
  set flops [dict get $tile_count $copy]
  set below [expr {$below + $sum - $flops * [arrival [get_pins $copy/clk] max]}]
  incr count $flops
}
if {$count} {
  emit $out ""
  emit $out [format "tile flops after their clock pin, mean of late arrivals: %.1f ps" [expr {$below / $count}]]
}
close $out
file rename -force $report.partial $report
