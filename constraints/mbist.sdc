# MBIST of every SRAM at the core clock

# test mode off while MBIST runs
set_case_analysis 0 [get_ports test_mode]

# no scan shift while MBIST runs
set_case_analysis 0 [get_ports scan_en]

# The sequencer's enable register is held at 1, so the wrappers' functional
# MEN is off and only the BIST paths into the macros are timed.
set_case_analysis 1 [get_pins {u_core.u_mbist.bist_en*/Q}]

source [file join [file dirname [info script]] functional.sdc]
