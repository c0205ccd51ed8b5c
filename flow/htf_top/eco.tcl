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
}
