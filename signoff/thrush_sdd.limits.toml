# Thrush-SDD chip, limits of the block implementation specification
kind = "block"
kit = "ihp-sg13g2"

# twice the estimated 31,000 cells
cells = 62000

# 2% per rail at 1.25 times the worse load; static drop scales with the load
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 10.0

# core clock, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# forwarded output clock
[[timing.clock]]
name = "out_clk"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# input-port clock from the host
[[timing.clock]]
name = "in_clk"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "in_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# input port, DDR on both in_clk edges
[[timing.port]]
name = "in_data*"
modes = ["func", "capture", "mbist"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "in_valid"
modes = ["func", "capture", "mbist"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "in_ready"
modes = ["func", "capture", "mbist"]
output_ns = [-1.0, 4.5]
against = "pin"

# output port, against the forwarded clock
[[timing.port]]
name = "out_data*"
modes = ["func", "capture", "mbist"]
output_ns = [-1.0, 4.5]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func", "capture", "mbist"]
output_ns = [-1.0, 4.5]
against = "pin"

[[timing.port]]
name = "out_last"
modes = ["func", "capture", "mbist"]
output_ns = [-1.0, 4.5]
against = "pin"

# scan shift: scan-in on in_data, scan-out on out_data
[[timing.port]]
name = "in_data*"
modes = ["shift"]
input_ns = [1.0, 10.0]
against = "pin"

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [1.0, 10.0]
against = "pin"

[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [-1.0, 10.0]
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [-1.0, 10.0]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [-1.0, 10.0]
against = "pin"

[[timing.port]]
name = "out_last"
modes = ["shift"]
output_ns = [-1.0, 10.0]
against = "pin"

# status pins, sampled asynchronously by the host
[[timing.port]]
name = "stat_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.0]
against = "pin"

# scan shift: the status pins are the scan-outs of chains 0 to 3, with the window of out_data
[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [-1.0, 10.0]
against = "pin"

# TAP
[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [1.0, 10.0]
against = "pin"

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [1.0, 10.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [-1.0, 10.0]
against = "pin"

# board drive and a 10 pF board load on every pin
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput and test time
[[goal]]
figure = "bench_max_row_overhead_cycles"
max = 8

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_fetch_gap_cycles"
max = 0

[[goal]]
figure = "bench_max_mbist_cycles"
max = 39999

# outline: the L at 54% starting utilization gives a core side of 2846.34 um
# (frozen with the RTL). Around it, per side: the seal ring and 25 um to the pad
# openings (about 60 um), the kit's 70 um bond pads, the 180 um pad cells and at
# least 48 um to the core, on the 30.24 um lattice: a die of 3572.10 um
[[goal]]
figure = "die_area_um2"
max = 12760000
