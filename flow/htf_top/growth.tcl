source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(BLOCK_DIR)/layout.tcl

# every standard cell of a stage with its master, area and place, for the
# growth table of scripts/growth_table.py
set stage [setting STAGE 3_place]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_db [build_path db $stage.odb]
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_tile"} {
    lappend tiles $inst
  }
}
set array_x0 [tcl::mathfunc::min {*}[lmap inst $tiles { microns [[$inst getBBox] xMin] }]]
set array_x1 [tcl::mathfunc::max {*}[lmap inst $tiles { microns [[$inst getBBox] xMax] }]]

file mkdir [build_path reports]
set out [open [build_path reports $stage.cells.tsv] w]
puts $out "# array_x0 $array_x0 array_x1 $array_x1"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [matches_any [$master getName] $::env(PHYSICAL_CELLS)]} {
    continue
  }
  set part unplaced
  if {[$inst isPlaced]} {
    set x [microns [lindex [$inst getLocation] 0]]
    set part [expr {$x < $array_x0 ? "west" : ($x >= $array_x1 ? "east" : "array")}]
  }
  puts $out [join [list [$inst getName] [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] $part \
    [$inst getSourceType]] \t]
}
close $out
