# Last repair on the routed and filled database, at the sign-off's corners
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::build/pnr/5_final.odb
propagate_clocks
set block [ord::get_db_block]
routing_layers
read_corner_spefs $::build/pnr/5_final.spef
report_scenes eco_start

proc worst_slack {delay corner} {
  set worst 1e9
  foreach mode $::modes {
    foreach {group slack} [scene_slacks ${mode}_$corner $delay] {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set setup [worst_slack max slow]
set hold [worst_slack min fast]
puts [format "eco: worst setup %.3f ns at the slow corner, worst hold %.3f ns at the fast corner" $setup $hold]

# Timing repair moves only cells that change; the fillers make room again afterwards.
set before [netlist_signature]
if {$setup < 0.0 || $hold < 0.0} {
  remove_fillers
  global_route -start_incremental
  if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0.05
  }
  repair_design -cap_margin 20 -slew_margin 20
  repair_timing -hold -hold_margin 0.03
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/pnr/6_eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  repair_routed_antennas
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  drt::check_drc -output_file $::build/pnr/6_eco_drc.rpt
  puts "eco: [router_markers $::build/pnr/6_eco_drc.rpt] markers from the router's checker"
  puts "eco: [check_antennas -report_file $::build/pnr/6_antenna.rpt] nets over the antenna ratio"
}
if {[netlist_signature] eq $before} {
  puts "eco: nothing to repair"
} else {
  puts "eco: [expr {[llength [netlist_signature]] - [llength $before]}] cells more after the repair, fillers aside"
}

write_db $::build/pnr/6_eco.odb
write_def $::build/pnr/final.def
write_verilog $::build/pnr/final.v

extract_routed $::build/pnr/final.spef
report_scenes final
report_hold_cells final
