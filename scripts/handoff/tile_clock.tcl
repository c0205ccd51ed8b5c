set script_dir [file dirname [info script]]
source [file join $script_dir .. checks common.tcl]
source [file join $script_dir read_top.tcl]

# insertion of the core clock at the flops of each tile copy, flat
set corner [require_env HANDOFF_CORNER]
run_check tile_clock_[string tolower $corner] {
  set clock [optional_env HANDOFF_CLOCK clk]
  set copies [read_top $corner 1]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    lappend pins [get_full_name $pin] $pin
  }
  foreach copy [lsort -dictionary [lmap copy $copies {get_full_name $copy}]] {
    set latest -1e9
    set earliest 1e9
    set count 0
    dict for {name pin} $pins {
      if {[string first $copy/ $name] != 0} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        error "no clock arrival at $name"
      }
      set latest [expr {max($latest, $late)}]
      set earliest [expr {min($earliest, $early)}]
      incr count
    }
    if {!$count} {
      error "no flop of $copy on clock $clock"
    }
    puts [format "tile %s %s flops %d latest %.1f earliest %.1f skew %.1f" $corner $copy $count \
      $latest $earliest [expr {$latest - $earliest}]]
  }
}
