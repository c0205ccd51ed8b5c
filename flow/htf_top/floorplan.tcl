# swap now, since the swap makes new instances and the pipeline registers
# fixed below would lose their places
swap_scan_flops $::scan_enable_port

# The register stages of the channels and the west record bus each drive a
# hop across a tile or the array, so they take the strongest scan flop
# before they are packed into their boxes.
set hop_patterns {u_spine_west.* g_spine_centre* g_hit_channel* u_back.u_west_bus.*}
set hop_registers 0
file mkdir [build_path reports]
set log [open [build_path reports 2_floorplan.long_hops.tsv] w]
puts $log "net\tclass\tdriver\taction\tdetail"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[matches_any [plain_name $inst] $hop_patterns]
      && [regexp {^SDFHx[123]_ASAP7_75t_(\w+)$} $master -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$flavour]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts $log "\tother\t[$inst getName]\tsized\t$master"
    } else {
      puts $log "[$net getName]\t[hop_class $net]\t[$inst getName]\tsized\t$master"
    }
    incr hop_registers
  }
}
close $log
puts "floorplan: $hop_registers channel and bus registers sized to SDFHx4"

# cell area of each region
set block [ord::get_db_block]
set west_patterns {u_feeder.* u_back.g_lane?[0-3]* g_hit_entry?[0-3]* u_core_reset_sync.*}
set channel_patterns {u_spine_west.* g_spine_centre* g_hit_channel*}
set area [dict create west 0.0 east 0.0 channel 0.0 flat 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[matches_any $name $west_patterns]} {
    set part west
  } elseif {[matches_any $name $channel_patterns]} {
    set part channel
  } elseif {[string first . $name] < 0} {
    set part flat
  } else {
    set part east
  }
  dict set area $part [expr {[dict get $area $part] + [master_area $master]}]
}

# gates lose their module's name in synthesis, so they are shared out
# in proportion to the registers
set west_share [expr {[dict get $area west] / ([dict get $area west] + [dict get $area east])}]
set west_cells [expr {[dict get $area west] + $west_share * [dict get $area flat]}]
set east_cells [expr {[dict get $area east] + (1 - $west_share) * [dict get $area flat]}]
set cells [expr {$west_cells + $east_cells + [dict get $area channel]}]

# tile array
set db [ord::get_db]
set tile [$db findMaster htf_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set channel $::env(CHANNEL_WIDTH)
set centre_channel $::env(CENTRE_CHANNEL_WIDTH)
set array_width [expr {4 * $tile_width + 3 * $channel}]
set core_height [expr {2 * $tile_height + $centre_channel}]

# memories with their halos, less the sides on the core edge
set halo $::env(MACRO_HALO)
set srams {}
set sram_area [dict create west 0.0 east 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "htf_tile"} {
    continue
  }
  lappend srams $inst
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set part [sram_side $inst]
  set x_halos 2
  set y_halos 2
  if {[regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane]} {
    set y_halos 1
    if {$lane / 2 == 0 || $lane / 2 == 3} {
      set x_halos 1
    }
  }
  set outline [expr {($width + $x_halos * $halo) * ($height + $y_halos * $halo)}]
  dict set sram_area $part [expr {[dict get $sram_area $part] + $outline}]
}

# region widths: each region's cells fill CORE_UTILIZATION of its area
# less macros and halos once placed. Placement changes the synthesized area
# of a region by its PLACED_AREA_GROWTH, since repair buffers and tie cells
# join and the share of the unnamed gates is only estimated. The channels
# are sized by their wiring and count for neither region.
set west_free [expr {$west_cells * $::env(PLACED_AREA_GROWTH_WEST) / ($::env(CORE_UTILIZATION) / 100.0)}]
set east_free [expr {$east_cells * $::env(PLACED_AREA_GROWTH_EAST) / ($::env(CORE_UTILIZATION) / 100.0)}]
set west_width [snap_up [expr {($west_free + [dict get $sram_area west]) / $core_height}] 0.432]
set east_width [snap_up [expr {($east_free + [dict get $sram_area east]) / $core_height}] 0.432]

# outline
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set array_x0 [expr {$core_x0 + $west_width}]
set array_x1 [expr {$array_x0 + $array_width}]
set core_x1 [expr {$array_x1 + $east_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
set centre_y [expr {$core_y0 + $tile_height + $centre_channel / 2.0}]
puts [format "floorplan: %.1f um2 of cells (west %.1f, east %.1f, channels %.1f)" \
  $cells $west_cells $east_cells [dict get $area channel]]
puts [format "floorplan: die %.3f x %.3f um, west %.3f um, array %.3f um, east %.3f um" \
  $die_width $die_height $west_width $array_width $east_width]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)

# tiles
# place_macro moves a mirrored tile by half a track (0.024 um), because
# the tile's pins lie 0.012 um off its origin and would miss the tracks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "htf_tile"} {
    continue
  }
  regexp {g_tile\[(\d+)\]} [plain_name $inst] -> index
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$array_x0 + $column * ($tile_width + $channel)}]
  set y [expr {$core_y0 + $row * ($tile_height + $centre_channel)}]
  set orient [lindex {{MX R0} {MX R0} {R180 MY} {R180 MY}} $column $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  odb::dbBox_create $inst [dbu 0.054] [dbu 0.1] [dbu 0.054] [dbu 0.1]
}

# stub buffers
set stub_srams {}
foreach inst $srams {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend stub_srams $inst
  }
}
set stub_srams [sort_by_name $stub_srams]
set stub_width [microns [[[lindex $stub_srams 0] getMaster] getWidth]]
set stub_height [microns [[[lindex $stub_srams 0] getMaster] getHeight]]
set stub_x [snap_down [expr {$array_x0 - 4.4 - $stub_width}] 0.432]
place_macro -macro_name [[lindex $stub_srams 0] getName] -orientation R0 -exact \
  -location [list $stub_x [expr {$core_y0 + $tile_height - $stub_height}]]
place_macro -macro_name [[lindex $stub_srams 1] getName] -orientation R0 -exact \
  -location [list $stub_x [expr {$core_y0 + $tile_height + $centre_channel}]]

# hit memories
foreach inst $srams {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set near [expr {$lane / 2 == 1 || $lane / 2 == 2}]
  if {$lane % 2} {
    set y [expr {$core_y1 - $height}]
  } else {
    set y $core_y0
  }
  if {$lane < 4} {
    set x [expr {$near ? $core_x0 + [snap_down [expr {$west_width / 2}] 0.432] : $core_x0}]
    set orient MY
  } else {
    set x [expr {$near ? $core_x1 - [snap_up [expr {$east_width / 2}] 0.432] - $width
      : $core_x1 - $width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# track buffer
foreach inst $srams {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_64x64"} {
    continue
  }
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set x [snap_down [expr {$core_x1 - 8.0 - $width}] 0.432]
  set y [snap_down [expr {$centre_y - $height / 2}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
}

# halos
# a tile keeps one site in x and 0.1 um in y free of rows, so that no rail
# or end cap touches its M1 and M2 obstructions. rows are cut before the
# registers are placed, because a row that holds a placed cell is no
# longer cut.
foreach inst $srams {
  odb::dbBox_create $inst {*}[lrepeat 4 [dbu $halo]]
}
cut_rows -endcap_master $::env(TAP_CELL_NAME)

# spine registers
set channel_y0 [expr {$core_y0 + $tile_height}]
set channel_y1 [expr {$channel_y0 + $centre_channel}]
set register_boxes {}
set gap_x [lmap gap {0 1 2} {
  expr {$array_x0 + ($gap + 1) * $tile_width + $gap * $channel + $channel / 2.0}
}]
lappend register_boxes [place_registers u_spine_west.* \
  [list $array_x0 $channel_y0 [expr {$array_x0 + 6.0}] $channel_y1]]
foreach stage {0 1} gap {0 2} {
  set x [lindex $gap_x $gap]
  lappend register_boxes [place_registers "g_spine_centre?${stage}?.*" \
    [list [expr {$x - 4.0}] $channel_y0 [expr {$x + 4.0}] $channel_y1]]
}

# hit bus registers
set hit_middle [expr {$tile_height / 2.0}]
foreach index {2 3 4 5} {
  set row [expr {$index % 2}]
  set x [lindex $gap_x [expr {$index < 4 ? 0 : 2}]]
  set y [expr {$core_y0 + $row * ($tile_height + $centre_channel) + $hit_middle}]
  lappend register_boxes [place_registers "g_hit_channel?${index}?.*" \
    [list [expr {$x - $channel / 2.0}] [expr {$y - 5.0}] [expr {$x + $channel / 2.0}] [expr {$y + 5.0}]]]
}
foreach index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 2}]
  set column [expr {$index / 2}]
  set outer [expr {$column == 0 || $column == 3}]
  set tile_y [expr {$core_y0 + $row * ($tile_height + $centre_channel)}]
  set y [expr {$tile_y + ($row ? $tile_height - 36.0 + 6.0 * $outer : 30.0 - 6.0 * $outer)}]
  if {$index < 4} {
    set box [list [expr {$array_x0 - 12.96}] $y $array_x0 [expr {$y + 6.0}]]
  } else {
    set box [list $array_x1 $y [expr {$array_x1 + 12.96}] [expr {$y + 6.0}]]
  }
  place_registers "g_hit_entry?${index}?.*" $box
}

# stub link handshake
# The registers that the stub link's inputs reach stand beside its pins,
# so that the 300 ps input budget holds no wire across the die. Left free,
# the handshake registers went to the east end of the centre channel
# (u_feeder.stub_ready_q at x = 262 um in run top-flow-46), 260 um from the
# pins, and their input paths missed 625 ps. The state that they read from
# the rest of the feeder crosses in a full cycle instead.
set stub_box_y [snap_down [expr {$centre_y + 11.0}] 0.27]
foreach pattern {u_feeder.stub_ready_q* u_feeder.ready_* u_feeder.buffer_busy* u_feeder.in_valid* u_feeder.in_last*} {
  place_registers $pattern [list $core_x0 $stub_box_y [expr {$core_x0 + 4.32}] [expr {$stub_box_y + 0.54}]]
  set stub_box_y [expr {$stub_box_y + 0.54}]
}

# feeder's step registers
# The link stage's step feeds the partial products of the feeder's
# multiplier, which stand with the stub word registers near the stub pins,
# while the committed step that it loads comes from the configuration at the
# east end. Left free, the step registers went between the two: in run
# top-flow-52 they lay at x = 21 to 122 um in the centre channel, clocked
# by a copy of the link gate there, and the multiplier's cycle held the wire
# back west and a clock 67 ps later than its capture registers' (the
# bound's worst path at both grades). With the step register alone in front
# of the multiplier (run top-flow-54), its select stayed beside the buffers'
# copies of the step at the east end and crossed the die twice. So the
# copies stand here too. The committed step then crosses the die into a
# copy as it loads, or into the link stage through the select, and the
# multiplier's cycle holds only its logic. With the wire estimate of rc.tcl
# the bound read +44.4 ps at 678 ps with the copies here and +20.9 ps
# without them (runs top-flow-56 and -57).
set step_box_y [snap_down [expr {$centre_y - 1.08}] 0.27]
foreach pattern {u_feeder.link_step* u_feeder.g_config?0?.step* u_feeder.g_config?1?.step*} {
  place_registers $pattern [list [expr {$core_x0 + 8.64}] $step_box_y \
    [expr {$core_x0 + 17.28}] [expr {$step_box_y + 0.81}]]
  set step_box_y [expr {$step_box_y + 0.81}]
}

# west record bus
# its register stands in front of the refit, so that the bus crosses the
# array in the cycle of the lanes' merge and not in that of the multiplier
place_registers u_back.u_west_bus.* [list $array_x1 [expr {$centre_y - 5.0}] \
  [expr {$array_x1 + 6.48}] [expr {$centre_y + 5.0}]]

# channels
# each register group keeps a window 1 um longer at both ends, or the
# gates at its inputs and outputs are placed in a region far away
set channel_boxes [list [list $array_x0 $channel_y0 $array_x1 $channel_y1]]
for {set gap 0} {$gap < 3} {incr gap} {
  set x [expr {$array_x0 + ($gap + 1) * $tile_width + $gap * $channel}]
  lappend channel_boxes [list $x $core_y0 [expr {$x + $channel}] $core_y1]
}
foreach box $channel_boxes {
  foreach piece [subtract_windows $box $register_boxes 1.0] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $piece { dbu $value }]]
    $blockage setSoft
  }
}

# pins
place_pin_row {clk rst_n} west M6 2.192 0.384
place_pin_row [concat [bus_ports stub_data] stub_valid stub_last stub_ready] west M6 $centre_y 0.384
place_pin_row [concat [bus_ports track_data] track_valid track_last track_ready] east M6 \
  $centre_y 0.384
set ahb_ports {}
foreach name {ahb_hclk ahb_hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready
    ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp} {
  lappend ahb_ports {*}[bus_ports $name]
}
place_pin_row $ahb_ports north M7 [expr {($array_x1 + $core_x1) / 2.0}] 0.384
set scan_ports [list $::scan_enable_port]
set chains [llength [bus_ports $::scan_in_port]]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan_ports "$::scan_in_port\[$chain\]" "$::scan_out_port\[$chain\]"
}
set scan_pitch [expr {floor(($die_width - 8.0) / ([llength $scan_ports] - 1) / 0.064) * 0.064}]
place_pin_row $scan_ports south M7 [expr {$die_width / 2.0}] $scan_pitch

report_top_utilization [build_path reports 2_floorplan.utilization.rpt]
