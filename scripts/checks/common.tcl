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
