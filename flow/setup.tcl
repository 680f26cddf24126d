# Libraries, netlist and constraints
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] procs.tcl]

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
foreach lib $::slow_libs {
  read_liberty $lib
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# A constraint that names nothing only warns in the timer, so every warning of the SDC fails here.
proc read_constraints {} {
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(SDC)} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$status} {
    fail "constraints: $message"
  }
  if {[regexp {WARNING|ERROR} $report]} {
    fail "constraints: $::env(SDC) names objects that do not exist or does nothing"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}
