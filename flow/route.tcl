# Global routing, repair on the global routes, antenna repair and detailed routing
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::build/pnr/3_cts.odb
propagate_clocks
set block [ord::get_db_block]

routing_layers

global_route -congestion_report_file $::build/pnr/4_congestion.rpt
estimate_parasitics -global_routing
report_scenes groute

# Repair on the global routes, twice: nets that the first round rebuffers can take new detours
# through the channels between the SRAM columns when they are routed again. Long blitter nets in the
# store channel came out up to 0.5 ns slower after detailed routing than on their global routes, so
# setup is repaired with 0.3 ns in hand, and slew and load with a fifth in hand (the SRAMs' DOUT pins
# allow only 60 fF and went over it after detailed routing without).
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_design -cap_margin 20 -slew_margin 20
  repair_timing -setup -setup_margin 0.3
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_scenes groute_repair$round
}
report_hold_cells groute_repair

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_connect
puts "antenna: [check_antennas] nets over the ratio after repair on the global routes"
write_db $::build/pnr/4_groute.odb

# detailed routing
detailed_route -output_drc $::build/pnr/4_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
set antennas [check_antennas -report_file $::build/pnr/4_antenna.rpt]
puts "antenna: $antennas nets over the ratio after detailed routing"
puts "droute: [router_markers $::build/pnr/4_route_drc.rpt] markers from the router's checker"

# one more round where the router left antennas
if {[repair_routed_antennas $::build/pnr/4_route_drc.rpt]} {
  set antennas [check_antennas -report_file $::build/pnr/4_antenna.rpt]
  puts "antenna: $antennas nets over the ratio after the second round"
  puts "droute: [router_markers $::build/pnr/4_route_drc.rpt] markers from the router's checker"
}
global_connect

write_db $::build/pnr/4_route.odb
write_def $::build/pnr/4_route.def

# Timing on extracted wires. The database is written first, because extraction drops the router's patches.
extract_routed $::build/pnr/4_route.spef
report_scenes route
report_hold_cells route
