# Repair on the extracted wires, filler cells, and the finished database
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::build/pnr/4_route.odb
propagate_clocks
set block [ord::get_db_block]
routing_layers
read_corner_spefs $::build/pnr/4_route.spef
report_scenes extracted

# One round of repair on the extracted wires. Long nets through the channels between the SRAM columns
# are slower once routed than any estimate gave them; the router then routes only what changed.
# The slow scenes read the wires at maximum RC, which this timer puts about 0.35 ns below sign-off
# on the worst blitter path (run 006), so setup keeps only a little in hand. Timing repair can size
# a driver past its slew or load limit, so the electrical repair follows it.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_design -cap_margin 20 -slew_margin 20
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::build/pnr/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
repair_routed_antennas $::build/pnr/5_route_drc.rpt

# A second electrical round on the new wires. Sign-off reads slew and load at maximum RC, and the
# nets that the first round rerouted came out up to 5% over their limits there (run 005).
extract_routed $::build/pnr/5_route.spef
set before [netlist_signature]
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
if {[netlist_signature] ne $before} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/pnr/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  repair_routed_antennas $::build/pnr/5_route_drc.rpt
  puts "finish: second electrical round changed the netlist and was routed"
} else {
  global_route -end_incremental
  puts "finish: second electrical round changed nothing"
}

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "finish: $fillers filler cells"

# The router's checker again, now with the fillers' rails in place
drt::check_drc -output_file $::build/pnr/5_final_drc.rpt
puts "finish: [router_markers $::build/pnr/5_final_drc.rpt] markers from the router's checker"
puts "finish: [check_antennas -report_file $::build/pnr/5_antenna.rpt] nets over the antenna ratio"

write_db $::build/pnr/5_final.odb

# timing on the finished wires
extract_routed $::build/pnr/5_final.spef
report_scenes finish
report_hold_cells finish
