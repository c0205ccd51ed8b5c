source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

load_stage 5_2_route 1
hold_long_nets
source [file join $::env(BLOCK_DIR) eco.tcl]

# parasitics of sign-off's last run where there are some, else our own
proc read_eco_parasitics {name} {
  set ::eco_parasitics $name
  set spef_dir [setting SIGNOFF_PARASITICS_DIR]
  set spefs {}
  if {$spef_dir ne ""} {
    foreach corner $::corners {
      set kit_name [dict get {slow SS typ TT fast FF} $corner]
      dict set spefs $corner [lindex [glob $spef_dir/$corner.spef $spef_dir/$kit_name*.spef] 0]
    }
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [build_path parasitics $name.spef]
    file mkdir [file dirname $spef]
    write_spef $spef
    foreach corner $::corners {
      dict set spefs $corner $spef
    }
  }

  # Crosstalk by the bound: setup is repaired with every coupling capacitance
  # grounded at SETUP_COUPLING_FACTOR, as if each neighbour switched against
  # the net, and hold on the plain extraction. By the terms: both are
  # repaired with the router's terms for switching neighbours, which were seen
  # to ask about twice the bound (run bound-1).
  set factor [setting SETUP_COUPLING_FACTOR 1]
  foreach corner $::corners {
    set spef [dict get $spefs $corner]
    if {$::coupling eq "terms"} {
      read_spef -corner $corner -keep_capacitive_coupling $spef
      continue
    }
    if {$corner eq "slow" && $factor != 1} {
      set scaled [build_path parasitics ${name}_slow_coupling.spef]
      exec python3 [file join $::env(SCRIPTS_DIR) spef_coupling.py] $factor $spef $scaled
      set spef $scaled
    }
    read_spef -corner $corner $spef
  }
}

set ::coupling [setting ECO_COUPLING bound]
read_eco_parasitics 5_2_route
if {$::coupling eq "terms"} {
  set ::coupling_terms 1
  source_hook COUPLING_TCL
}

# Repair sees no wire on the nets that its own buffers make until they are
# routed and extracted, so a later round repairs again on the wires of the
# round before it (ECO_ROUNDS).
set before [placement_snapshot]
remove_fillers
set rounds [setting ECO_ROUNDS 1]
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    read_eco_parasitics 5_3_eco_round_$round
    set before [placement_snapshot]
  }
  global_route -start_incremental
  eco_edits
  detailed_placement
  space_bus_nets
  set touched [touched_nets $before]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # the incremental session also takes the wires off nets whose cells only
  # changed master in place, which touched_nets leaves out, so every signal
  # net left without wires is routed again
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "eco: round $round, [llength $touched] nets touched, $unwired nets without wires to route again"
  if {$unwired} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc [build_path reports 5_3_eco.drc.rpt] -verbose 1
  }
}
if {$rounds > 1} {
  read_eco_parasitics 5_3_eco_flavours
}
# flavour swaps keep the wires, so they come after routing, where no
# incremental session takes the wires off their nets
if {[info procs eco_flavours] ne ""} {
  eco_flavours
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the router's aim is kept in the database, and later stages time without it
if {$::coupling eq "terms"} {
  set ::coupling_terms 0
  source_hook COUPLING_TCL
}
save_stage 5_3_eco
