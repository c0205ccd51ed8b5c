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
}
