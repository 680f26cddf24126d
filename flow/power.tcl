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
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4; Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::m5_strap_width -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
