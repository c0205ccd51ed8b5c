source $::env(FLOW_DIR)/lib/common.tcl

set stage [setting STAGE 4_cts]
set corner [lindex $::env(CORNERS) 0]
load_stage $stage [expr {$stage ne "3_place"}]
estimate_parasitics -placement
set block [ord::get_db_block]
global_connect

# neither view carries a dynamic power: each memory is taken at 1.5 mW and
# each tile at the 7.92 mW of its sign-off run
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "htf_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [setting TILE_POWER 7.92e-3] -corner $corner
  } elseif {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner $corner
  }
}

# bumps, as many as fit on the grid centred on the die, VDD where the
# indices add up to an even number
set die [$block getDieArea]
set die_x [expr {[$die dx] / 2000.0}]
set die_y [expr {[$die dy] / 2000.0}]
set pitch_x $::env(BUMP_PITCH_X)
set pitch_y $::env(BUMP_PITCH_Y)
set size $::env(BUMP_SIZE)
set columns [expr {int((2 * $die_x - $size) / $pitch_x) + 1}]
set rows [expr {int((2 * $die_y - $size) / $pitch_y) + 1}]
set x0 [expr {$die_x - ($columns - 1) * $pitch_x / 2.0}]
set y0 [expr {$die_y - ($rows - 1) * $pitch_y / 2.0}]
set voltage [dict create VDD [dict get {slow 0.63 typ 0.7 fast 0.77} $corner] VSS 0.0]
foreach net {VDD VSS} parity {0 1} {
  set file [build_path reports $stage.bumps.$net]
  set out [open $file w]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 == $parity} {
        puts $out [format "%.3f, %.3f, %d, %.2f" [expr {$x0 + $i * $pitch_x}] [expr {$y0 + $j * $pitch_y}] \
          $size [dict get $voltage $net]]
      }
    }
  }
  close $out
  analyze_power_grid -net $net -corner $corner -vsrc $file \
    -voltage_file [build_path reports $stage.ir.$net.csv]
}
