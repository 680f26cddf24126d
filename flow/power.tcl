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
  -core_offsets $::ring_offset -connect_to_pads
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
# costs Metal2 about 1% of its global-routing capacity (4% at 9.6 um).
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
