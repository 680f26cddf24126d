# Margins, board, TAP, status pins and asynchronous inputs of every mode

# clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock-tree transition, derived in the plan: 0.3 ns keeps the tree's cells inside the library's
# closely sampled input transitions (up to 0.33 ns) and is 6% of the 5 ns high phase.
set_max_transition 0.3 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# TAP, tdo launched on the falling tck edge
set_input_delay -clock tck -max 10.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 1.0 [get_ports {tdi tms}]
set_output_delay -clock tck -max 10.0 [get_ports tdo]
set_output_delay -clock tck -min -1.0 [get_ports tdo]

# status pins, sampled asynchronously by the host
set_output_delay -clock clk -max 0.0 [get_ports stat_*]
set_output_delay -clock clk -min 0.0 [get_ports stat_*]

# Resets are asserted asynchronously and released through the reset
# synchronizers, or straight from the pin in test mode: bound every path from
# the pin by one core period and drop the hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n is asynchronous like rst_n and reaches the TAP's reset synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# out_ready is asynchronous to us and enters a two-flop synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_ports out_ready]
set_false_path -hold -from [get_ports out_ready]

# tck and clk are asynchronous in every mode. The MBIST request level enters
# a synchronizer in clk: bound it by one core period and drop the hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The MBIST status returns to tck through synchronizers, and its fail bits
# and length are held while the synchronized done flag qualifies them: bound
# them by one core period and drop the hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
