# Output port paths: hold cells that the one-corner judgement of flow/port_slack.tcl finds in excess
# come off, on the routed database of the last repair, and the final views are written again.
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::build/pnr/6_eco.odb
propagate_clocks
set block [ord::get_db_block]
routing_layers
read_corner_spefs $::build/pnr/final.spef

set channel [open $::env(PORT_CHANGES)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set names [lsearch -all -inline -not -exact $names ""]

# remove_buffers with an empty or unmatched list strips every buffer, so each name is checked first.
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "ports: no cell $name"
  }
  if {![string match hold* $name] || ![[$inst getMaster] isCore]} {
    fail "ports: $name is not a hold cell"
  }
  lappend cells $name
}
puts "ports: [llength $cells] hold cells to take off the output port paths"

if {[llength $cells]} {
  remove_fillers
  global_route -start_incremental
  remove_buffers {*}$cells
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/pnr/7_ports_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  repair_routed_antennas $::build/pnr/7_ports_drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  drt::check_drc -output_file $::build/pnr/7_ports_drc.rpt
  puts "ports: [router_markers $::build/pnr/7_ports_drc.rpt] markers from the router's checker"
  puts "ports: [check_antennas -report_file $::build/pnr/7_antenna.rpt] nets over the antenna ratio"
}

write_db $::build/pnr/7_ports.odb
file copy -force $::build/pnr/7_ports.odb $::build/pnr/final.odb
write_def $::build/pnr/final.def
write_verilog -remove_cells $::bond_pad $::build/pnr/final.v

extract_routed $::build/pnr/final.spef
report_scenes ports
report_hold_cells ports
