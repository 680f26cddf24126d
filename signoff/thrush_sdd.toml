include = "signoff/thrush_sdd.limits.toml"
design = "design.json"

# Release 2.0: a full-layer build from the RTL, the synthesized netlist and the layout of make gds
[files]
synth = "build/synth/thrush_sdd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The TAP and MBIST bench of the unit benches drives the chip at its pins too: reads of the MBIST
# status in the first tck cycles after rst_n, a second write of 1 to MBIST_CTRL after done, and
# writes of 1 after an rst_n, which the chip bench does not make.
[[extra_bench]]
top = "tb_tap_mbist"
files = ["tests/unit/front/tb_tap_mbist.sv"]
defines = ["PINS_ONLY"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# The streams bench of the unit benches, built on the chip with its pads: a symbol of 2,064
# store words fetched, from a stream of its own generator (the chip bench's generic run fetches
# one from its case large_fetch).
[[extra_bench]]
top = "streams_tb"
files = ["tests/unit/streams/streams_tb.sv"]
defines = ["CHIP_TOP"]
timescale = "1ns/1ps"
plusargs = ["+case=tests/unit/streams/cases/large_fetch"]

# two-port SRAM model that scrambles a read colliding with a write on the other port
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The kit's extra rules take over an hour on this 3.45 mm die; they run in every full sign-off.
[decks]
extra_rules = true

# the pad ring's cells and bond pads beside the kit's standard cells
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# pad views at each corner of the specification
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes, func first as the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan_en in shift: the tester's budget of the scan-in pins, timed at the pin as at every pad
# (the sign-off's default there; only the locked limits may set the reference)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 10.0]

# output pads into the board load
[[timing.macro_pin]]
name = ["u_pad_out_data*/pad", "u_pad_out_valid/pad", "u_pad_out_last/pad", "u_pad_out_clk/pad", "u_pad_in_ready/pad", "u_pad_tdo/pad", "u_pad_stat_*/pad"]
reason = "The 10 pF board load exceeds the 16 mA output pad's max_capacitance (2.1 pF at the slow corner) but lies within its delay tables, and no pad of the kit is rated for it."

# input FIFO, in_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_port.write_gray", "u_core.u_in_port.read_gray"]
reason = "Gray-coded FIFO pointers, one two-flop synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_port.entries*"]
reason = "FIFO words are read only behind the synchronized write pointer, which passes them after they are written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_port.overflow_toggle"]
reason = "overflow toggle, turned into a pulse after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.quiesce"]
reason = "quiesce level into in_clk, which drops in_ready"

# MBIST request and status, tck to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_request"]
reason = "MBIST request level from the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.status_state"]
reason = "MBIST status into the TAP as one Gray-coded state, whose every step changes one bit, so that done, running and cleared are decoded from one consistent word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.status_fail", "u_core.u_mbist.status_length"]
reason = "fail bits and length are held while the state is done, and the TAP captures them only behind done decoded from its synchronized state"

# The clk domain's reset also clears the TAP's copies of the MBIST status, so that the first
# Capture-DR after rst_n reads zero, and the TAP's MBIST request, so that the next write of 1 is a
# rise. Its release is not synchronized to tck, and need not be. The status state that feeds the
# copies is cleared by the same reset, so every copy and its input are zero when the reset
# releases, and no copy changes at that edge (tests/unit/front/tb_tap_mbist.sv, rst_n in the tck
# cycle of Capture-DR). The request's input is zero too, unless a write of 1 to MBIST_CTRL takes
# its Update-DR edge at the release itself; that write may then be taken or lost, and either is a
# clean state: the request feeds only the clk side's two-flop synchronizer, its own hold and clear
# terms, which sample it a whole tck period later, and the TAP's capture, which comes two tck
# cycles later at the earliest (tb_tap_mbist.sv, writes of 1 from 1 ns after the reset ends).
[[crossing]]
scheme = "other"
from = ["u_core.u_rst_clk.held"]
to = ["u_core.u_tap.done_seen", "u_core.u_tap.g_state_sync[*].u_sync.meta", "u_core.u_tap.g_state_sync[*].u_sync.q", "u_core.u_tap.mbist_request"]
modes = ["func", "mbist"]
reason = "the clk domain's reset clears the TAP's status copies and MBIST request; at its release the copies and their inputs are all zero, and the request's input is zero but for a write of 1 at that very tck edge, which is then taken or lost whole, so its release needs no tck synchronizer"

# asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["out_ready"]
reason = "the compositor's out_ready is asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, released through one reset synchronizer for each clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every register's reset from the pin"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by case analysis in each mode, and changed by the tester only between test sessions, with the clocks stopped"

# In shift mode scan_en is an input timed against the tester clock, since it falls before every
# capture pulse and rises after it.
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func", "capture", "mbist"]
reason = "held by case analysis in these modes: 0 in functional operation, capture and MBIST"

# scan, added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan-out muxes in front of out_data[3:0] and stat_* are added after synthesis, and with scan_en at 0 they pass the functional data"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain crosses from one clock tree to another"

# revision field
[[coverage.exclude]]
module = "sdd_revision"
reason = "The IDCODE version bits come from tie cells and are constant by design, because the version is set in metal. The bench reads them through IDCODE."

# Hold arms of clock-gated register groups, written by scripts/coverage_hold_arms.py
[[coverage.exclude]]
module = "sdd_blitter"
text = ["if (index_load) begin", "if (size_load) begin", "if (step_new_valid) begin", "if (step_valid[1]) begin", "if (step_valid[2]) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_ctx_state"
text = ["end else if (sweep_load) begin", "if (hold_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_dict_ctrl"
text = ["end else if (result_load) begin", "if (bitmap_size_load) begin", "if (cur_s_load) begin", "if (decoded_load) begin", "if (entry_base_load) begin", "if (export_end_load) begin", "if (export_index_load) begin", "if (exported_load) begin", "if (first_s_load) begin", "if (height_load) begin", "if (instances_load) begin", "if (offset_x_load) begin", "if (offset_y_load) begin", "if (placed_load) begin", "if (ref_entry_load) begin", "if (reference_load) begin", "if (refine_dh_load) begin", "if (refine_dw_load) begin", "if (segment_load) begin", "if (strip_load) begin", "if (symbol_id_load) begin", "if (width_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_in_port"
text = ["end else if (advance) begin", "end else if (write_load) begin", "if (entry_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_int_decoder"
text = ["end else if (decision_load) begin", "end else if (request_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_mbist"
text = ["end else if (result_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_mq_decoder"
text = ["end else if (interval_load) begin", "if (lookahead_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_parser"
text = ["end else if (count_load) begin", "end else if (packet_left_load) begin", "end else if (response_load) begin", "end else if (seg_take) begin", "end else if (total_load) begin", "if (at_load) begin", "if (fetch_index_load) begin", "if (fetch_key_load) begin", "if (field_load) begin", "if (first_load) begin", "if (num_ex_load) begin", "if (num_new_load) begin", "if (rat_load) begin", "if (seg_num_load) begin", "if (slot_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_ref_shifter"
text = ["if (in_valid) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

[[coverage.exclude]]
module = "sdd_row_buffer"
text = ["end else if (mask_load) begin", "if (load) begin", "if (older_load) begin", "if (ref_load) begin"]
reason = "hold arm of a register group whose clock gate opens only on that same load condition, or with scan_en, which functional runs hold at 0"

# The worse of the two loads: MBIST's first half, in which all twelve SRAMs run the March at
# once (122.7 mW, against 65.9 mW for decode with streaming fetch; run 007). make power-other
# measures the other. Feed points: each core supply pad's strap over its rail, and the I/O
# supply pads' bond pins, as the floorplan log prints them ("power: feed"); scripts/check_feeds.py
# compares the two.
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_port_a_end_ns"
sources.VDD = [["TopMetal2", 279.000, 1909.000], ["TopMetal2", 279.000, 2898.000], ["TopMetal2", 1647.000, 3293.000], ["TopMetal2", 3293.000, 393.000], ["TopMetal2", 3293.000, 1061.000], ["TopMetal2", 2678.000, 279.000]]
sources.VSS = [["TopMetal2", 299.000, 2155.000], ["TopMetal2", 299.000, 3139.000], ["TopMetal2", 1965.000, 3273.000], ["TopMetal2", 3273.000, 560.000], ["TopMetal2", 3273.000, 1228.000], ["TopMetal2", 2845.000, 299.000]]
sources.IOVDD = [["TopMetal2", 131.500, 2401.000], ["TopMetal2", 454.000, 3440.500], ["TopMetal2", 2284.000, 3440.500], ["TopMetal2", 3440.500, 727.000], ["TopMetal2", 2344.000, 131.500], ["TopMetal2", 3012.000, 131.500]]
sources.IOVSS = [["TopMetal2", 131.500, 2647.000], ["TopMetal2", 743.000, 3440.500], ["TopMetal2", 2603.000, 3440.500], ["TopMetal2", 3440.500, 894.000], ["TopMetal2", 2511.000, 131.500], ["TopMetal2", 3179.000, 131.500]]
