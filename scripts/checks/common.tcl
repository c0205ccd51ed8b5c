set ::failures {}

proc fail {reason} {
  lappend ::failures $reason
}

proc finish {name} {
  if {[llength $::failures]} {
    puts "CHECK $name FAIL: [join $::failures {, }]"
    exit 1
  }
  if {![info exists ::silent_pass]} {
    puts "CHECK $name PASS"
  }
  exit 0
}

# run the body, and turn any error into a failure of the check
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    fail "cannot complete ($message)"
  }
  finish $name
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing input [expr {$path eq "" ? "(none given)" : $path}]"
  }
  return $path
}

proc table_row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%-${width}s " $value]
  }
  puts [string trimright $line]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc read_cell_lefs {} {
  read_lef [require_file [require_env TECH_LEF]]
  foreach lef [concat [require_env SC_LEF] [optional_env ADDITIONAL_LEFS]] {
    read_lef [require_file $lef]
  }
}

# a DEF needs the LEFs first, a database holds its own
proc read_layout {path} {
  require_file $path
  switch -glob $path {
    *.odb { read_db $path }
    *.def { read_cell_lefs
            read_def $path }
    default { error "unknown layout format $path" }
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $path"
  }
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc threshold_flavour {master} {
  switch -regexp -- $master {
    {_SL$} { return SLVT }
    {_L$} { return LVT }
    {_R$} { return RVT }
  }
  return other
}

# parasitics must cover every driver that has a load: a SPEF of another
# layout is read with warnings only, and would leave its wires at zero.
# A driver with no load (an unused output of a cell) has no wire to annotate.
proc require_annotation {source} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counted 0
  set drivers {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr counted
    } elseif {[regexp {^\S+$} $line]} {
      lappend drivers $line
    } else {
      error "unread line of the parasitics report: $line"
    }
  }
  if {$counted != 2} {
    error "the parasitics report of $source has $counted of its 2 counts"
  }
  set missing {}
  foreach name $drivers {
    # the timer takes no port in get_nets -of_objects, and a port's net has its name
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found in the design"
    }
    if {![llength $net]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] drivers without parasitics in $source (first [join [lrange $missing 0 2] {, }])"
  }
  return [llength $drivers]
}
