source $::env(FLOW_DIR)/lib/common.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

load_stage 2_floorplan

global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {[info procs after_global_placement] ne ""} {
  after_global_placement
}

stitch_scan_chains $::env(SCAN_CHAINS) $::scan_in_port $::scan_out_port $::scan_not_last

buffer_ports
# Timing repair takes out input buffers that it finds of no use: it left the
# top's rst_n meeting its two synchronizer first stages bare. With
# KEEP_INPUT_BUFFERS, every data input keeps the buffers that it drives, and
# one that drives other cells gets a buffer of its own.
if {[setting KEEP_INPUT_BUFFERS 0]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set buffers {}
    set bare 0
    foreach pin [$net getITerms] {
      if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
        lappend buffers [$pin getInst]
      } else {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer -net_name port_net
      set buffers [lmap pin [[$bterm getNet] getITerms] { $pin getInst }]
      puts "place: buffer on input [$bterm getName]"
    }
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement
repair_design
detailed_placement

drive_long_nets [long_nets] 3_place
hold_long_nets

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_groups $::placement_groups [build_path reports 3_place.groups.rpt]
save_stage 3_place
write_def [build_path db 3_place.def]
