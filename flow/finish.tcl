# Repair on the extracted wires, filler cells, and the final database, DEF and netlist
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::build/pnr/4_route.odb
propagate_clocks
set block [ord::get_db_block]
routing_layers
read_spef $::build/pnr/4_route.spef
report_scenes extracted

# One round of repair on the extracted wires. Long nets through the channels between the SRAM columns
# are slower once routed than any estimate gave them; the router then routes only what changed.
# Setup keeps 0.4 ns in hand, because sign-off times the slow corner with maximum RC and read the
# worst blitter path that much below this nominal extraction.
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::build/pnr/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  global_connect
  detailed_route -output_drc $::build/pnr/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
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
write_def $::build/pnr/final.def
write_verilog $::build/pnr/final.v

# timing on the final wires
extract_routed $::build/pnr/final.spef
report_scenes final
report_hold_cells final
