proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

# worst slack overall and on the paths from and to the ports
proc port_slacks {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  list \
    setup [worst_path_slack -path_delay max] \
    hold [worst_path_slack -path_delay min] \
    input_setup [worst_path_slack -from $inputs -path_delay max] \
    input_hold [worst_path_slack -from $inputs -path_delay min] \
    output_setup [worst_path_slack -to $outputs -path_delay max] \
    output_hold [worst_path_slack -to $outputs -path_delay min]
}
