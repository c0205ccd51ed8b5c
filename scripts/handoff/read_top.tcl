# the top with its tiles flat (netlist and SPEF of each level) or as the
# tile's timing view, read in the order of the own clock check
proc read_top {corner flat} {
  set block [optional_env HANDOFF_BLOCK htf_tile]
  foreach lib [require_env [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    if {$flat && [string match $block* [file tail $lib]]} {
      continue
    }
    read_liberty [require_file $lib]
  }
  set ::clock_tree_built 1
  if {$flat} {
    read_verilog [require_file [require_env HANDOFF_BLOCK_NETLIST]]
  }
  read_verilog [require_file [require_env HANDOFF_NETLIST]]
  link_design [require_env DESIGN_NAME]
  read_sdc [require_file [require_env HANDOFF_SDC]]
  set copies [get_cells -filter "ref_name == $block" *]
  if {![llength $copies]} {
    error "no copy of $block in the top netlist"
  }
  if {$flat} {
    set spef [require_file [require_env HANDOFF_BLOCK_SPEF]]
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $spef
    }
  }
  set spef [require_file [require_env HANDOFF_SPEF]]
  read_spef $spef
  require_annotation [expr {$flat ? "the SPEF of both levels" : [file tail $spef]}]
  set_propagated_clock [all_clocks]
  return $copies
}
