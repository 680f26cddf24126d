# Metal-only change: parasitics of the changed layout and the timing of the new paths
source [file join [file dirname [info script]] scenes.tcl]

set eco_dir $::env(ECO_DIR)
load_scenes $eco_dir/final.odb
propagate_clocks
extract_routed $eco_dir/final.spef
report_scenes eco

# paths through the new nets, setup at the slow corner and hold at the fast one, in every mode
set new_nets {}
set channel [open $::env(ECO_CHANGES)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "net"} {
    lappend new_nets [lindex $line 1]
  }
}
close $channel
foreach mode $::modes {
  foreach {corner delay} {slow max fast min} {
    foreach name $new_nets {
      sta::redirect_string_begin
      report_checks -scenes ${mode}_$corner -path_delay $delay -through [get_nets $name] -format slack_only
      set report [sta::redirect_string_end]
      set slack [lindex [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $report] end]
      puts [format "eco_path: %s %s %s %s slack %s" $mode $corner $delay $name $slack]
    }
  }
}
set_scene func_slow
report_checks -path_delay max -through [get_nets [lindex $new_nets end]] -fields {slew cap fanout} -digits 3
set_scene func_fast
report_checks -path_delay min -through [get_nets [lindex $new_nets end]] -fields {slew cap fanout} -digits 3
