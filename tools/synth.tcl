# Synthesis of the flattened chip with the slow libraries
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef -library $lef
}

# Pads are placed by the floorplan, so synthesis must never use one as a buffer.
set_dont_use {sg13g2_IOPad*}

# Keep every register of the source, so that the sign-off's RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize -effort 2 -stages $::env(SYNTH_STAGES)

write_netlist -flat $out
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
report_wns
report_tns
