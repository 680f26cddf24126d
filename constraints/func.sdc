# Functional operation

# test mode off in functional operation
set_case_analysis 0 [get_ports test_mode]

# no scan shift in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]
