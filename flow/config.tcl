# Shared settings of the layout flow

set ::kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::top thrush_sdd
set ::build $::env(BUILD)

# libraries
set ::tech_lef $::kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::cell_lefs [list \
  $::kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $::kit_root/sg13g2_io/lef/sg13g2_io.lef \
  $::platform_dir/lef/bondpad_70x70.lef \
  $::kit_root/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $::kit_root/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef \
  $::kit_root/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef]
set ::slow_libs [list \
  $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::kit_root/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $::kit_root/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $::kit_root/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $::kit_root/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]

# core and die
set ::site CoreSite
set ::row_height 3.78
set ::site_width 0.48
# Outline frozen at RTL freeze: 54% starting utilization of the L gave this side, which
# three rows divide (the notch ends on a row edge).
set ::core_side 2846.34
set ::pad_height 180.0
set ::pad_width 80.0
# Each pad cell has its 70 um bond pad between it and the seal ring, so the pad cells stand
# 130 um inside the die edge (plan, Die and pad ring).
set ::bond_pad bondpad_70x70
set ::bond_pad_size 70.0
set ::pad_offset 130.0
set ::core_space 48.0

# Clock-path transition limit of the constraints (set_max_transition -clock_path), in ns. The tree
# is built to 80% of it on estimated wires, and the last repair holds routed nets to 90%.
set ::clock_slew_limit 0.3
set ::clock_max_wire 1000

# macro plan, distances in um
set ::macro_channel_min 60.0
set ::macro_edge 10.0
set ::store_channel 250.0
set ::decode_channel 250.0
set ::bottom_channel 120.0
set ::input_column 300.0
set ::notch_keepout 100.0
set ::macro_halo 10.0

# power grid
set ::ring_width 10.0
set ::ring_spacing 6.0
# At 5 um or less, the inner ring line lies within TopMetal2's wide-metal spacing of the notch's
# blockage, and pdngen drops that line along the notch.
set ::ring_offset 6.0
set ::tm_strap_width 4.8
set ::tm_strap_pitch 150.0
set ::m5_strap_width 2.0
set ::m5_strap_pitch [expr {5 * 2 * $::row_height}]
set ::m5_via_pitch 19.2
set ::sram_strap_pitch 20.0

# layers
set ::signal_layers Metal2-Metal5
set ::clock_layers Metal3-Metal5

# Global routing for congestion, with Metal1. The adjustments for Metal2 and up are the ones that
# halved detailed routing on IHP designs of this size; Metal1 takes Metal2's.
set ::groute_layers Metal1-Metal5
set ::groute_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::track_pitch_x 0.48
set ::track_pitch_y 0.42

# scan
set ::scan_chains 8
set ::scan_max_hop 500.0
set ::scan_column 40.0
set ::scan_lockup_cell sg13g2_dllrq_1
set ::scan_mux_cell sg13g2_mux2_1

# placement
set ::place_density 0.60

# spare clusters: a lattice of 10 x 10 points over the core, each cluster's box around its point, and
# the search for a free place in the point's square (um)
set ::spare_lattice 10
set ::spare_half_width 20.0
set ::spare_half_height 10.0
set ::spare_search 140
set ::spare_search_step 4
set ::dont_use {sg13g2_IOPad* sg13g2_sighold}

# scan twin of each plain flop
proc scan_twin {master} {
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  if {[dict exists $twins $master]} {
    return [dict get $twins $master]
  }
  return ""
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
