# a timing round on the routed and extracted block, then a faster flavour on
# the paths that still miss, hold again, and a faster flavour on what the
# hold buffers pushed back under the margin
proc eco_edits {} {
  repair_timing_both
  speed_up_failing_paths $::env(SETUP_SLACK_MARGIN) 3
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  speed_up_failing_paths $::env(SETUP_SLACK_MARGIN) 2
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
  # same layout (top-flow-63), for 18 uW more leakage at TT.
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
