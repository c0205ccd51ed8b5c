set script_dir [file dirname [info script]]
source [file join $script_dir .. checks common.tcl]
source [file join $script_dir read_top.tcl]

set corner [require_env HANDOFF_CORNER]
run_check model_[string tolower $corner] {
  read_top $corner 0
  puts [format "model %s setup %.2f hold %.2f" $corner [worst_slack -max] [worst_slack -min]]
}
