# Scan shift at 25 MHz

# test mode on, so the reset synchronizers are bypassed from the pin
set_case_analysis 1 [get_ports test_mode]

# The tester drives clk and in_clk with one waveform, so both pins carry one
# clock and chains that cross between the two trees through lockup latches
# are timed within it.
create_clock -name clk -period 40.0 -waveform {0.0 20.0} [get_ports {clk in_clk}]

# JTAG clock
create_clock -name tck -period 100.0 -waveform {0.0 50.0} [get_ports tck]

# forwarded output clock
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports out_clk]

source [file join [file dirname [info script]] common.sdc]

# input port, scan-in on in_data
set_input_delay -clock clk -max 10.0 [get_ports {in_data[*] in_valid}]
set_input_delay -clock clk -min 1.0 [get_ports {in_data[*] in_valid}]

# The tester changes scan_en 1 to 10 ns after a tester clock edge and pulses capture no
# earlier than the next edge, so its fall before capture and its rise after it are the
# setup and hold checks of an input on clk. It is left free here so that both are timed.
set_input_delay -clock clk -max 10.0 [get_ports scan_en]
set_input_delay -clock clk -min 1.0 [get_ports scan_en]

# output port and status pins, scan-outs on stat_* and out_data[3:0]
set_output_delay -clock clk -max 10.0 [get_ports {out_data[*] out_valid out_last in_ready stat_*}]
set_output_delay -clock clk -min -1.0 [get_ports {out_data[*] out_valid out_last in_ready stat_*}]
