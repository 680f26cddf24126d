# Floorplan: L-shaped core, pad ring, macros, scan flops and power grid
source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $::top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
set macro_area 0.0
set cell_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set twin_master [[ord::get_db] findMaster $twin]
      incr flops
      set scan_growth [expr {$scan_growth + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}

# Core side S, frozen. The L is the square S x S less a notch of S/3 x S/3, so its area is
# 8 S^2 / 9, and the cells after the scan swap and the macros fill it to the utilization printed.
set placed_area [expr {$macro_area + $cell_area + $scan_growth}]
set side $::core_side
set step [expr {3 * $::row_height}]
if {abs($side / $step - round($side / $step)) > 1e-6} {
  fail "floorplan: core side $side um is not a whole number of three rows"
}
set notch [expr {$side / 3.0}]
set lattice 30.24
set origin [expr {ceil(($::pad_offset + $::pad_height + $::core_space) / $lattice) * $lattice}]
set die [expr {2 * $origin + $side}]
set actual_util [expr {100.0 * $placed_area / (8.0 / 9.0 * $side * $side)}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, %d flops add %.0f um2 as scan flops" $macro_area $cell_area $flops $scan_growth]
puts [format "floorplan: L area %.0f um2, S %.2f um (frozen), notch %.2f um, die %.2f um, utilization %.2f%%" \
  [expr {8.0 / 9.0 * $side * $side}] $side $notch $die $actual_util]

initialize_floorplan -site $::site \
  -die_area [list 0 0 $die $die] \
  -core_area [list $origin $origin [expr {$origin + $side}] [expr {$origin + $side}]]

set ::core_origin $origin
set ::core_side $side
set ::notch_x [expr {$origin + 2.0 * $side / 3.0}]
set ::notch_y [expr {$origin + $side / 3.0}]

# notch
source [file join [file dirname [info script]] notch.tcl]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file join [file dirname [info script]] pads.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] power.tcl]

write_db $::build/pnr/1_floorplan.odb
write_def $::build/pnr/1_floorplan.def
write_verilog -remove_cells $::bond_pad $::build/pnr/1_floorplan.v
