# Scan capture at functional rates

# test mode on, so the reset synchronizers are bypassed from the pin
set_case_analysis 1 [get_ports test_mode]

# capture, not shift
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]
