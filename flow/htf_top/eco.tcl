# a timing round on the routed and extracted block, then a faster flavour on
# the paths that still miss, hold again, and a faster flavour on what the
# hold buffers pushed back under the margin
proc eco_edits {} {
  repair_timing_both
  speed_up_failing_paths $::env(SETUP_SLACK_MARGIN) 3
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  delay_hold_leftovers
  speed_up_failing_paths $::env(SETUP_SLACK_MARGIN) 2
}

# The hold repair can leave an end under its margin where setup has room:
# on run top-flow-63 u_config.u_config_core.tap_trailer, whose data comes
# from track_ready, kept +4.5 ps at FF with 32 ps of plain setup at SS, and
# flat timing, which counts the tiles' registers into the mean arrival that
# the port's budget counts from, read -1.0 ps there at the bound. Such an
# end gets one delay buffer in front of its data pin where its setup slack
# at the slow corner, at the bound, is HOLD_DELAY_SETUP ps or more. At 25 ps
# two ends took one and tap_trailer did not (-1.5 ps flat, top-flow-66); at
# 15 ps four did, and the flat hold at the bound read +0.7 ps (top-flow-67);
# at 8 ps seven did, and it read +1.2 ps (top-flow-68).
proc delay_hold_leftovers {} {
  set floor [setting HOLD_DELAY_SETUP]
  if {$floor eq ""} {
    return
  }
  set master [setting HOLD_DELAY_CELL BUFx2_ASAP7_75t_R]
  set added 0
  foreach path [hold_paths $::env(HOLD_SLACK_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < $floor || [get_property $pin direction] ne "input"} {
      continue
    }
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold_delay -net_name hold_delay_net
    incr added
  }
  puts "eco: $added delay buffers on hold ends left under $::env(HOLD_SLACK_MARGIN) ps"
}

# cells with slack to spare step back to a slower flavour
proc eco_flavours {} {
  report_flavour_mix "closed"
  recover_leakage $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
  report_flavour_mix "recovered"

  # The rounds above take setup at the coupling bound, where at 625 ps the
  # 200 worst ends are paths that miss there anyway, and they leave hold
  # buffers as they are. Two stub link inputs then missed 625 ps by 2 ps
  # in plain timing behind six hold buffers with 40 ps of hold to spare at
  # FF (run top-flow-50). A last pass takes the slow corner without the
  # bound and may speed up hold buffers, as far as hold keeps its margin.
  if {$::coupling eq "bound" && [setting SETUP_COUPLING_FACTOR 1] != 1} {
    read_spef -corner slow [build_path parasitics $::eco_parasitics.spef]
  }
  speed_up_failing_paths $::env(PLAIN_SETUP_MARGIN) 3 200 1
  report_flavour_mix "plain"

  # The leakage recovery above steps cells back by their slack at the
  # bound, which the router's terms do not follow: on run top-flow-58 they
  # read -146.5 ps at 625 ps on a lane's record path of R and L cells behind
  # an R flop, and -162.7 ps on top-flow-64, against -136.4 ps on release
  # 1.4. A last pass takes the slow corner with the router's terms and
  # speeds up by flavour, in place, the ends that read under
  # TERMS_SETUP_FLOOR, as far as hold keeps its margin: -109.9 ps on the
  # same layout (top-flow-63), for 18 uW more leakage at TT. Flat timing
  # read up to 22 ps worse than the tile views there (-135.3 ps against
  # -113.1 ps on top-flow-67 with a floor of -100 ps), and a floor of
  # -80 ps gave -108.1 ps and -89.8 ps flat (top-flow-68).
  set floor [setting TERMS_SETUP_FLOOR]
  if {$floor ne ""} {
    read_spef -corner slow -keep_capacitive_coupling [build_path parasitics $::eco_parasitics.spef]
    set ::coupling_terms 1
    source_hook COUPLING_TCL
    speed_up_failing_paths $floor 3 200 0
    set ::coupling_terms 0
    source_hook COUPLING_TCL
    read_spef -corner slow [build_path parasitics $::eco_parasitics.spef]
    report_flavour_mix "terms"
  }
}
