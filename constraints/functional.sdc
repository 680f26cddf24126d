# Clocks and ports at functional rates, for the func, capture and mbist modes

# core clock
create_clock -name clk -period 10.0 -waveform {0.0 5.0} [get_ports clk]

# input-port clock from the host
create_clock -name in_clk -period 20.0 -waveform {0.0 10.0} [get_ports in_clk]

# JTAG clock
create_clock -name tck -period 100.0 -waveform {0.0 50.0} [get_ports tck]

# forwarded output clock, taken from the clk tree with the same polarity
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports out_clk]

source [file join [file dirname [info script]] common.sdc]

# input port, captured at both in_clk edges
set_input_delay -clock in_clk -max 4.5 [get_ports {in_data[*] in_valid}]
set_input_delay -clock in_clk -min 1.0 [get_ports {in_data[*] in_valid}]
set_input_delay -clock in_clk -clock_fall -max 4.5 -add_delay [get_ports {in_data[*] in_valid}]
set_input_delay -clock in_clk -clock_fall -min 1.0 -add_delay [get_ports {in_data[*] in_valid}]
set_output_delay -clock in_clk -max 4.5 [get_ports in_ready]
set_output_delay -clock in_clk -min -1.0 [get_ports in_ready]

# output port, against the forwarded clock at its pin
set_output_delay -clock out_clk -max 4.5 [get_ports {out_data[*] out_valid out_last}]
set_output_delay -clock out_clk -min -1.0 [get_ports {out_data[*] out_valid out_last}]

# The input FIFO crosses from in_clk to clk with Gray pointers through
# synchronizers, and its words are read only after the synchronized write
# pointer has passed them: bound the crossing by one core period and drop the
# hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]

# The read pointer and quiesce go back into in_clk through synchronizers:
# bound them by one core period and drop the hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]
