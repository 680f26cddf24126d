# Placement: global placement, scan stitching, placement again, repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

read_db $::build/pnr/1_floorplan.odb
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $::signal_layers -clock $::clock_layers

# first placement, for the chain order
global_placement -density $::place_density -pad_left 1 -pad_right 1

# Spare clusters and the revision ties are fixed, and kept through the repairs, before the chains
# take in the spare flops.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# placement of the stitched netlist, weighted by timing
global_placement -incremental -timing_driven -density $::place_density -pad_left 1 -pad_right 1

# Every tie gets its own cell and scan_en its buffer tree, through the fanout limit.
estimate_parasitics -placement
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
repair_design
repair_timing -setup -setup_margin 0.0
global_connect

place_clock_gates
detailed_placement
optimize_mirroring

# The chains are stitched again in the order of the final places, and the new lockup latches legalized.
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
detailed_placement
check_placement

write_db $::build/pnr/2_place.odb
write_def $::build/pnr/2_place.def
write_verilog -remove_cells $::bond_pad $::build/pnr/2_place.v

source [file join [file dirname [info script]] checks.tcl]
