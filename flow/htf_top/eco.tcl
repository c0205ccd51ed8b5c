# a timing round on the routed and extracted block
proc eco_edits {} {
  repair_timing_both
}
