# Power grid: top-metal ring fed by the pads, top-metal and Metal5 straps, Metal1 rails

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 lines over 5 um wide keep 5 um apart (TM2.bR): the ring's two lines stand 6 um apart,
# and the straps stay under 5 um wide.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::ring_width -spacings $::ring_spacing \
  -core_offsets $::ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::tm_strap_width -pitch $::tm_strap_pitch \
  -offset [expr {$::tm_strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::tm_strap_width -pitch $::tm_strap_pitch \
  -offset [expr {$::tm_strap_pitch / 4.0}] -extend_to_core_ring

# Metal5 runs along the rows like the rails, so a strap only meets the rail that it covers. Each
# strap is centred on a rail of its own net: the first row is upright, so VDD lies one row above
# the core's edge, and half a pitch of five row pairs puts VSS on a VSS rail.
add_pdn_stripe -grid core -layer Metal5 -width $::m5_strap_width -pitch $::m5_strap_pitch \
  -offset $::row_height

# Left whole, the stack from a rail to the strap above it would be one via array the length of
# the row, a wall across Metal2 to Metal4. Split cuts leave a single stack every 19.2 um, which
# costs Metal2 about 1% of its global-routing capacity (4% at 9.6 um). Their single Via4 cuts are
# doubled once the grid stands (below).
add_pdn_connect -grid core -layers {Metal1 Metal5} \
  -split_cuts [list Metal2 $::m5_via_pitch Metal3 $::m5_via_pitch Metal4 $::m5_via_pitch]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4; Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::m5_strap_width -pitch $::sram_strap_pitch \
  -offset [expr {$::sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The notch's own blockages stand a micron back from its edges for the sake of the rails there,
# which lets Metal5 straps, and the rails under them, run 0.76 um into it. A Metal5 blockage on the
# notch's exact outline holds them back while the grid is built.
set notch_guard [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal5] \
  [um $::notch_x] [um $::core_origin] [um [expr {$::core_origin + $::core_side}]] [um $::notch_y]]
pdngen
odb::dbObstruction_destroy $notch_guard

# A via onto a Metal5 wire of 1.4 um or wider needs two cuts (the tech LEF's MINIMUMCUT 2 WIDTH 1.4),
# and the 2 um straps over the rows got one from the split cuts. Each of those Via4 cuts becomes a
# pair stacked along Metal4, whose landing then stays on its single vertical track.
set tech [ord::get_db_tech]
set via_params [odb::dbViaParams]
$via_params setBottomLayer [$tech findLayer Metal4]
$via_params setCutLayer [$tech findLayer Via4]
$via_params setTopLayer [$tech findLayer Metal5]
$via_params setXCutSize [um 0.19]
$via_params setYCutSize [um 0.19]
$via_params setXCutSpacing [um 0.22]
$via_params setYCutSpacing [um 0.22]
$via_params setXBottomEnclosure [um 0.005]
$via_params setYBottomEnclosure [um 0.05]
$via_params setXTopEnclosure [um 0.05]
$via_params setYTopEnclosure [um 0.005]
$via_params setNumCutRows 2
$via_params setNumCutCols 1
set via_pair [odb::dbVia_create [ord::get_db_block] via4_5_pair]
$via_pair setViaGenerateRule [$tech findViaGenerateRule via4Array]
$via_pair setViaParams $via_params

set doubled 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set singles {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" \
          && [string match via4_5_*_1_1_* [[$sbox getBlockVia] getName]]} {
        lappend singles $sbox
      }
    }
    foreach sbox $singles {
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via_pair $x $y $shape
      incr doubled
    }
  }
}
if {$doubled == 0} {
  error "power: no single Via4 cut found under the Metal5 straps"
}
puts "floorplan: $doubled Via4 cuts under the Metal5 straps doubled"

# The grid builder's own pad connections reached only some pads on the east and west sides, so
# each core supply pad gets a strap of its own.
source [file join [file dirname [info script]] pad_straps.tcl]
