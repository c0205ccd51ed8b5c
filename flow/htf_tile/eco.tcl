# a timing round on the routed and extracted block, only where a path fails,
# so that a clean block is passed on untouched
proc eco_edits {} {
  foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
      repair_timing_both
      speed_up_failing_paths $::env(SETUP_SLACK_MARGIN) 3
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
      speed_up_failing_paths $::env(SETUP_SLACK_MARGIN) 2
      break
    }
  }
}

# cells with slack to spare step back to a slower flavour, on every block
proc eco_flavours {} {
  report_flavour_mix "closed"
  recover_leakage $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
  report_flavour_mix "recovered"
}
