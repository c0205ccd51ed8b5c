source $::env(FLOW_DIR)/lib/floorplan.tcl

# The tree is built and balanced on the kit's wire values, and the repair
# after it takes the raised estimate of rc.tcl again, once the stub link's
# capture registers are balanced (balance_port_registers).
proc read_wire_estimate {plain} {
  set ::plain_wire_estimate $plain
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
read_wire_estimate 1

proc clock_buffer {name master location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[dbu [lindex $location 0]] - $width / 2}] \
    [expr {[dbu [lindex $location 1]] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_cell [$db findMaster $::env(CTS_ROOT_BUF)]

# geometry of the array
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_tile"} {
    lappend tiles $inst
  }
}
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
set tile_xs [lsort -real -unique [lmap inst $tiles { microns [[$inst getBBox] xMin] }]]
set tile_ys [lsort -real -unique [lmap inst $tiles { microns [[$inst getBBox] yMin] }]]
set array_x0 [lindex $tile_xs 0]
set array_x1 [expr {[lindex $tile_xs end] + $tile_width}]
set centre_x [expr {($array_x0 + $array_x1) / 2.0}]
set channel_y0 [expr {[lindex $tile_ys 0] + $tile_height}]
set channel_y1 [lindex $tile_ys end]
set centre_y [expr {($channel_y0 + $channel_y1) / 2.0}]
set gap_x [lmap left [lrange $tile_xs 0 end-1] right [lrange $tile_xs 1 end] {
  expr {($left + $tile_width + $right) / 2.0}
}]

# clock gates
# every gate takes the SLVT flavour of the RTL's cell, whose footprint is
# the same: the RVT gate took about 40 ps at SS, a third of a gated branch
# below the region trees (run top-flow-27)
set gate_master [$db findMaster $::env(CLOCK_GATE_MASTER)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

# a gate gets a copy for each further 100 um cell that holds some of its
# registers. one tree behind a gate across the die came 300 ps late.
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set cells [dict create]
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      lassign [box_centre [[$pin getInst] getBBox]] x y
      dict lappend cells [list [expr {int($x / 100.0)}] [expr {int($y / 100.0)}]] $pin
    }
  }
  set order {}
  dict for {cell pins} $cells {
    lappend order $cell [llength $pins]
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 $order]
  foreach {cell count} [lrange $order 2 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_[incr copies]"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$copy getName]_net"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $copy setPlacementStatus PLACED
    move_pins [dict get $cells $cell] $net
  }
}
puts "clock: $copies copies of clock gates"

# gates to the middle of their registers
# a gate of a channel register stage is fixed among its registers already
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set points {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend points [box_centre [[$pin getInst] getBBox]]
    }
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation [dbu $x] [dbu $y]
  }
}
detailed_placement

# sinks by branch
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set west_sinks {}
set east_sinks {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "htf_tile"} {
    lappend tile_pins $pin
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } elseif {[lindex [box_centre [$inst getBBox]] 0] < $centre_x} {
    lappend west_sinks $pin
  } else {
    lappend east_sinks $pin
  }
}

# memories join the register tree after it is built
foreach pin $sram_pins {
  $pin disconnect
}

# trunk
set climb_x [expr {$array_x0 / 3.0}]
set trunk_points [list [list $climb_x 3.0] [list $climb_x 45.0] [list $climb_x $centre_y] \
  [list [expr {$array_x0 + 10.0}] $centre_y] [list [expr {($array_x0 + 10.0 + $centre_x) / 2.0}] $centre_y] \
  [list $centre_x $centre_y]]
set net $clock_net
set index 0
foreach point $trunk_points {
  set net [clock_buffer clock_trunk_$index $trunk_cell $point $net]
  incr index
}
set trunk_end $net

# tile tree
foreach side {0 1} gap [list [lindex $gap_x 0] [lindex $gap_x 2]] {
  set first [clock_buffer clock_tile_$side $trunk_cell [list $gap [expr {$channel_y0 - 1.5}]] \
    $trunk_end]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set pins {}
    foreach pin $tile_pins {
      regexp {g_tile\\?\[(\d+)\\?\]} [[$pin getInst] getName] -> index
      if {$index / 2 == $column} {
        lappend pins $pin
      }
    }
    set pin_x [lindex [box_centre [[lindex $pins 0] getBBox]] 0]
    set second [clock_buffer clock_column_$column $trunk_cell [list $pin_x $centre_y] $first]
    move_pins $pins $second
  }
}

# region branches
# On the first floorplan the west tree, which must pass the stub buffers,
# was 30 to 70 ps slower than the east one, and its branch had two buffers
# for the east's three. With the regions sized for their own cells (run
# top-flow-9) the east region is the wider one, and with two buffers the
# west registers arrived about 35 ps before the east ones and the tiles'
# (510 ps against 553 and 544 at SS, flat), which set the skew. Both
# branches now have three.
set taps {}
set branch_y [expr {$centre_y + 1.08}]
set reach [expr {$centre_x - $array_x0 - 10.0}]
foreach side {west east} sign {-1 1} sinks [list $west_sinks $east_sinks] buffers {3 3} {
  set net $trunk_end
  for {set step 1} {$step <= $buffers} {incr step} {
    set x [expr {$centre_x + $sign * $reach * $step / $buffers}]
    set net [clock_buffer clock_${side}_$step $trunk_cell [list $x $branch_y] $net]
  }
  move_pins $sinks $net
  lappend taps $net
}

# the trees behind the gates are built first, so that the region trees
# count their delay and feed the gates early enough.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) {*}[setting CTS_TOOL_ARGS]
set tree_nets [concat [lmap net $taps { $net getName }] ahb_hclk]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) {*}[setting CTS_TOOL_ARGS]

# nearest register leaf for each memory
# A leaf qualifies only if buffers alone lead from it back to the clk port:
# a leaf behind a clock gate, or of another clock, would stop the memory
# whenever that gate is off.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] findITerm SI] ne "NULL"} {
      incr registers
    }
  }
  if {$driver ne "" && $registers && [string match BUF* [[$driver getMaster] getName]] &&
      [clock_source $net] eq "clk"} {
    lappend leaves [list {*}[box_centre [$driver getBBox]] $net]
  }
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# registers that launch into a net, back through combinational cells
proc launching_registers {net} {
  set name [$net getName]
  if {[dict exists $::launch_cache $name]} {
    return [dict get $::launch_cache $name]
  }
  dict set ::launch_cache $name {}
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[launching_registers [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::launch_cache $name $found
  return $found
}

# the clock gate in front of a register, through buffers
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Where most of the registers that launch into a memory sit behind one
# clock gate, the memory's buffer is fed from the net into that gate's CLK
# pin. The tree builder feeds gates early, so their registers arrive before
# the ungated leaves, and a memory on such a leaf took its address and data
# 21 to 43 ps late at FF and needed 4,533 hold buffers (run top-flow-27).
set ::launch_cache [dict create]
proc gate_feed {macro} {
  set launchers {}
  foreach pin [$macro getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ne "CLOCK"} {
      lappend launchers {*}[launching_registers [$pin getNet]]
    }
  }
  set launchers [lsort -unique $launchers]
  set counts [dict create]
  foreach register $launchers {
    set gate [register_gate $register]
    if {$gate ne ""} {
      dict incr counts $gate
    }
  }
  set best ""
  set most 0
  dict for {gate count} $counts {
    if {$count > $most} {
      set best $gate
      set most $count
    }
  }
  if {$best eq "" || 2 * $most < [llength $launchers]} {
    return ""
  }
  set feed [[$best findITerm CLK] getNet]
  if {[clock_source $feed] ne "clk"} {
    return ""
  }
  list $feed $best $most [llength $launchers]
}

set sram_buffers [dict create]
foreach pin $sram_pins {
  lassign [box_centre [$pin getBBox]] x y
  set macro [[$pin getInst] getName]
  if {[dict exists $sram_buffers $macro]} {
    lassign [dict get $sram_buffers $macro] name net
    $pin connect $net
    continue
  }
  set name "clock_sram_[dict size $sram_buffers]"
  set gated [gate_feed [$pin getInst]]
  if {[llength $gated]} {
    lassign $gated feed gate count total
    set feed_driver [[driver_of $feed] getInst]
    set net [clock_buffer $name [$feed_driver getMaster] [list $x $y] $feed]
    dict set sram_buffers $macro [list $name $net]
    $pin connect $net
    puts [format "clock: %s on %s, fed with %s beside %s, which gates %d of its %d launching registers" \
      $macro $name [$feed getName] [$gate getName] $count $total]
    continue
  }
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $length < $distance} {
      set best $net
      set distance $length
    }
  }
  if {$best eq ""} {
    error "clock: no ungated clk leaf for $macro"
  }
  # the memory gets a buffer of its own at its pin, fed from the net that
  # feeds the nearest leaf's driver: hung on the leaf itself, its pin and wire
  # made that leaf's registers up to 40 ps later than the rest and broke the
  # skew limit
  set leaf_driver [[driver_of $best] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  set net [clock_buffer $name [$leaf_driver getMaster] [list $x $y] $feed]
  dict set sram_buffers $macro [list $name $net]
  $pin connect $net
  puts [format "clock: %s on %s, fed with %s, %.1f um from it" $macro $name [$best getName] $distance]
}

# Branch balance. The depth of the tree that the tree builder grows in a
# region follows the region's size and its sinks: with the same three
# buffers a branch, the east registers came 16 ps after the tiles' in run
# top-flow-11 and 31 ps after them in top-flow-12, whose east region was
# 2.6 um wider. So the three groups (west, east, tiles) are measured once
# the trees are built, and a group whose mean arrival lies more than
# CLOCK_PAD_THRESHOLD ps before the latest group's gets a buffer at its
# root, in up to three rounds. A tile's registers are counted at its clock
# pin plus TILE_CLOCK_LATENCY, the tile's own mean insertion.

# the tap that a clock net hangs from, through buffers and gates
proc tap_of {net taps cache_name} {
  upvar #0 $cache_name cache
  set seen {}
  set found ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $cache $name]} {
      set found [dict get $cache $name]
      break
    }
    lappend seen $name
    if {[dict exists $taps $name]} {
      set found [dict get $taps $name]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  foreach name $seen {
    dict set cache $name $found
  }
  return $found
}

# a buffer between a net and all of its loads
proc pad_net {net name master} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  set location [box_centre [[$driver getInst] getBBox]]
  set loads {}
  foreach pin [$net getITerms] {
    if {$pin ne $driver} {
      lappend loads $pin
    }
  }
  set output [clock_buffer $name $master $location $net]
  move_pins $loads $output
  return $output
}

set pad_master $trunk_cell
set tile_latency $::env(TILE_CLOCK_LATENCY)
set pad_threshold $::env(CLOCK_PAD_THRESHOLD)
set tile_root $trunk_end
set pads 0
set_propagated_clock [get_clocks clk]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set tap_names [dict create [[lindex $taps 0] getName] west [[lindex $taps 1] getName] east]
  set ::tap_cache [dict create]
  set sums [dict create west {} east {} tiles {}]
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set side [tap_of [$iterm getNet] $tap_names ::tap_cache]
    if {$side ne ""} {
      dict lappend sums $side [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == htf_tile" *] -filter "lib_pin_name == clk"] {
    dict lappend sums tiles [expr {[get_property $pin arrival_max_rise] + $tile_latency}]
  }
  set means [dict create]
  dict for {group times} $sums {
    if {![llength $times]} {
      error "clock: no register of clk found under the $group branch"
    }
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "clock: round %d, mean arrival west %.1f, east %.1f, tiles %.1f ps" $round \
    [dict get $means west] [dict get $means east] [dict get $means tiles]]
  set padded 0
  dict for {group mean} $means {
    if {$latest - $mean <= $pad_threshold} {
      continue
    }
    if {$group eq "tiles"} {
      # between the trunk's end and the two tile trees
      set output [clock_buffer clock_pad_[incr pads] $pad_master \
        [box_centre [[[driver_of $tile_root] getInst] getBBox]] $tile_root]
      move_pins [list [[$block findInst clock_tile_0] findITerm A] \
        [[$block findInst clock_tile_1] findITerm A]] $output
      set tile_root $output
    } else {
      set index [expr {$group eq "west" ? 0 : 1}]
      lset taps $index [pad_net [lindex $taps $index] clock_pad_[incr pads] $pad_master]
    }
    puts [format "clock: %s %.1f ps before the latest group, one buffer at its root" $group \
      [expr {$latest - $mean}]]
    incr padded
  }
  if {!$padded} {
    break
  }
}
detailed_placement

# supplies of the new buffers and gate copies
global_connect

# Port registers. The stub link's budgets count from the mean clock
# arrival, and its capture registers sit beside the clock's entry at the
# southwest corner: u_feeder.stub_ready_q came 64 ps before the mean and
# missed 625 ps at the coupling bound by 5.0 ps (run top-flow-39). Each
# capture register more than PORT_REGISTER_WINDOW ps before the mean at SS
# gets a buffer in front of its clock pin, one for each leaf, in up to
# four rounds. The mean is that of the constraints, so this runs once they
# are read behind the tree.
proc balance_port_registers {} {
  balance_stub_clocks
  read_wire_estimate 0
}

proc balance_stub_clocks {} {
  set window [setting PORT_REGISTER_WINDOW 0]
  if {$window <= 0} {
    return
  }
  set master [lindex $::env(CTS_BUF_LIST) 0]
  set clocks {}
  foreach end [get_fanout -from [get_ports $::env(PORT_REGISTER_INPUTS)] -endpoints_only -flat] {
    set cell [get_cells -of_objects $end]
    if {![regexp {^S?DF} [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $pin]} {
      dict set clocks [get_full_name $pin] $pin
    }
  }
  set buffers 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set leaves [dict create]
    set early 0
    dict for {name pin} $clocks {
      set gap [expr {$mean - [get_property $pin arrival_max_rise]}]
      if {$gap > $window} {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        set early [expr {max($early, $gap)}]
      }
    }
    puts [format "clock: round %d, %d of %d stub link registers early by up to %.1f ps" $round \
      [tcl::mathop::+ 0 {*}[lmap {leaf pins} $leaves { llength $pins }]] [dict size $clocks] $early]
    if {![dict size $leaves]} {
      break
    }
    dict for {leaf pins} $leaves {
      insert_buffer -buffer_cell $master -load_pins $pins -buffer_name port_clock -net_name port_clock_net
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr buffers
    }
    detailed_placement
  }
  puts "clock: $buffers buffers before stub link registers"
}
