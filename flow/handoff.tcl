# Hand-off views of the final layout: abstract LEF, and a timing model of one corner a session
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] procs.tcl]

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set libs [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]
lassign $libs cell_lib io_lib sram_corner

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_liberty $::kit_root/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $::kit_root/sg13g2_io/lib/$io_lib.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $::kit_root/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

set layout [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "$::build/pnr"}]
read_db $layout/final.odb
set ::clock_tree_built 1

# The model is written from a copy of the constraints without set_driving_cell. With the board's
# driver in, every arc would carry that driver's delay, and the integrator's own driver would then
# count twice.
set sdc_dir [file join $out sdc_$corner]
file mkdir $sdc_dir
foreach path [glob [file join [file dirname $::env(SDC)] *.sdc]] {
  set source [open $path]
  set target [open [file join $sdc_dir [file tail $path]] w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
read_sdc [file join $sdc_dir [file tail $::env(SDC)]]
file delete -force $sdc_dir
set_propagated_clock [all_clocks]
# The wires as the sign-off extracted them for the corner, the parasitics that its flat timing
# reads. A model written from the layout's own extraction read tdo's hold 0.057 ns more
# optimistically than flat timing at the slow corner (run 016); from the sign-off's, within 0.02 ns.
set spef $::env(HANDOFF_SPEF)
if {![file readable $spef] || [file size $spef] == 0} {
  puts "handoff: no sign-off parasitics $spef, from make signoff"
  exit 1
}
read_spef $spef

# The model's arcs start at the pads' bond pins, where the board connects.
write_timing_model -library_name ${::top}_$corner $out/${::top}_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/$::top.lef
}
puts "handoff: $corner views written"
