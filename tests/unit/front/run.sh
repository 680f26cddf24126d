#!/bin/bash
# Front-end unit testbenches in Verilator, with and without their clock gates: run.sh, or run.sh clear-first
# or run.sh detector-high (see below)
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
R=${RTL:-$ROOT/rtl}
T=$ROOT/tests/unit/front
K=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-$ROOT/build/unit/front}
JOBS=${JOBS:-3}
mkdir -p "$BUILD"

# build folder, top, files
run_bench() {
  local out=$1 top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j "$JOBS" \
    --top "$top" -Mdir "$out/$top" -o tb "$@" "$T/$top.sv" > "$out/$top.build.log" 2>&1 \
    || { tail -20 "$out/$top.build.log"; return 1; }
  "$out/$top/tb" +trace="$out/$top.trace" > "$out/$top.log" 2>&1 || true
  grep -v '^- ' "$out/$top.log"
  tail -n 20 "$out/$top.log" | grep -q '^BENCH PASS'
}

# The parser bench on a copy of sdd_parser.sv in which CLEAR_STORE and CLEAR_FULL take priority
# over a refusal in the same edge. The bench must fail on it, and only in its two same-edge cases.
CELLS="$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v $K/sg13g2_stdcell/verilog/sg13g2_udp.v"

if [ "${1:-}" = clear-first ]; then
  bad=$BUILD/clear_first
  mkdir -p "$bad"
  python3 - "$R/sdd_parser.sv" "$bad/sdd_parser.sv" <<'EOF'
import sys

text = open(sys.argv[1]).read()
set_term = "      if (seg_full_error || (dec_done && dec_outstanding && dec_full)) begin\n" \
           "        stat_full <= 1'b1;\n"
clear_term = "      end else if (table_clear || clear_full) begin\n" \
             "        stat_full <= 1'b0;\n"
if text.count(set_term + clear_term) != 1:
    sys.exit("clear-first: the stat_full update of sdd_parser.sv is not in the expected form")
swapped = clear_term.replace("      end else if", "      if") \
    + set_term.replace("      if", "      end else if")
open(sys.argv[2], "w").write(text.replace(set_term + clear_term, swapped))
EOF
  diff "$R/sdd_parser.sv" "$bad/sdd_parser.sv" || true
  if run_bench "$bad" tb_parser "$R/sdd_pkg.sv" "$R/sdd_clock_gate.sv" "$bad/sdd_parser.sv" $CELLS; then
    echo "clear-first: tb_parser passes with the clear first, so it does not see the same-edge case"
    exit 1
  fi
  same_edge=$(grep -cE 'CLEAR_FULL at edge ([0-9]+), refusal at edge \1:' "$bad/tb_parser.log" || true)
  others=$(grep '^FAIL at' "$bad/tb_parser.log" | grep -vcE 'CLEAR_FULL at edge ([0-9]+), refusal at edge \1:' || true)
  if [ "$same_edge" -ne 2 ] || [ "$others" -ne 0 ]; then
    echo "clear-first: expected the two same-edge checks to fail and nothing else, got $same_edge and $others others"
    exit 1
  fi
  echo "clear-first: tb_parser fails in its $same_edge same-edge cases, as it must"
  exit 0
fi

DICT="sdd_dict_ctrl sdd_mq_decoder sdd_int_decoder sdd_ctx_state sdd_ctx_generic sdd_ctx_refine sdd_row_buffer
  sdd_ref_shifter"
STORE="sdd_store sdd_blitter sdd_fetch sdd_out_port"
UNITS_FILES=$(for f in $DICT $STORE; do echo "$R/$f.sv"; done)
MEMORIES="$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
  $K/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# bench_files BENCH DIR: the files of BENCH, with the front-end modules taken from DIR
bench_files() {
  local d=$2
  case $1 in
    tb_in_port) echo "$R/sdd_sync.sv $R/sdd_reset_sync.sv $R/sdd_clock_gate.sv $d/sdd_in_port.sv $CELLS" ;;
    tb_parser) echo "$R/sdd_pkg.sv $R/sdd_clock_gate.sv $d/sdd_parser.sv $CELLS" ;;
    tb_tap_mbist) echo "$R/sdd_pkg.sv $R/sdd_sync.sv $R/sdd_reset_sync.sv $R/sdd_clock_gate.sv $R/sdd_sram_1p.sv
      $R/sdd_sram_2p.sv $d/sdd_in_port.sv $d/sdd_parser.sv $R/sdd_revision.sv $R/sdd_tap.sv $d/sdd_mbist.sv
      $R/sdd_core.sv $R/thrush_sdd.sv $UNITS_FILES $MEMORIES $K/sg13g2_io/verilog/sg13g2_io.v $CELLS" ;;
    tb_mbist_status) bench_files tb_tap_mbist "$d" | sed "s#$R/sdd_sync.sv#$T/sdd_sync_random.sv#" ;;
  esac
}

# The TAP bench on a copy of sdd_mbist.sv whose request synchronizer and edge detector reset to 1,
# as if the request could outlast rst_n. The bench must fail on it, in the writes of 1 whose
# Update-DR edge falls in the first clk cycle after rst_n's reset ends, and only there.
if [ "${1:-}" = detector-high ]; then
  bad=$BUILD/detector_high
  mkdir -p "$bad"
  python3 - "$R/sdd_mbist.sv" "$bad/sdd_mbist.sv" <<'EOF2'
import sys

text = open(sys.argv[1]).read()
pairs = [("  sdd_sync u_request_sync (", "  sdd_sync #(.RESET_VALUE(1'b1)) u_request_sync ("),
         ("      request_seen <= 1'b0;", "      request_seen <= 1'b1;")]
for old, new in pairs:
    if text.count(old) != 1:
        sys.exit("detector-high: sdd_mbist.sv has no single line '%s'" % old.strip())
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF2
  diff "$R/sdd_mbist.sv" "$bad/sdd_mbist.sv" || true
  # shellcheck disable=SC2046
  if run_bench "$bad" tb_tap_mbist $(bench_files tb_tap_mbist "$R" | sed "s#$R/sdd_mbist.sv#$bad/sdd_mbist.sv#"); then
    echo "detector-high: tb_tap_mbist passes with the detector reset to 1, so it misses the first cycle"
    exit 1
  fi
  early=$(grep -cE "^FAIL at .*: a write of 1 [1-9] ns after rst_n's reset ends starts a run" "$bad/tb_tap_mbist.log" || true)
  aborts=$(grep -c "^FAIL at .*: the run is aborted by a write of 0" "$bad/tb_tap_mbist.log" || true)
  all=$(grep -c '^FAIL at' "$bad/tb_tap_mbist.log" || true)
  if [ "$early" -ne 5 ] || [ "$all" -ne $((early + aborts)) ]; then
    echo "detector-high: expected the five writes at 1 to 9 ns to fail and nothing else, got $early of $all"
    exit 1
  fi
  echo "detector-high: tb_tap_mbist fails in the $early writes at 1 to 9 ns after the reset ends, as it must"
  exit 0
fi

# same_trace NAME A B: two output traces of one bench, both of some length, are equal line for line
same_trace() {
  local lines
  lines=$(wc -l < "$2" 2>/dev/null || echo 0)
  if [ "$lines" -lt 1000 ] || [ ! -s "$3" ]; then
    echo "$1: trace missing or short ($lines lines in $2)"
    return 1
  fi
  if ! cmp -s "$2" "$3"; then
    echo "$1: outputs differ, first difference:"
    diff "$2" "$3" | head -4
    return 1
  fi
  echo "$1: $lines edges, outputs equal"
}

GATED="$R/sdd_parser.sv $R/sdd_in_port.sv $R/sdd_mbist.sv"
passed=0
failed=0
for bench in tb_in_port tb_parser tb_tap_mbist; do
  # shellcheck disable=SC2046
  if run_bench "$BUILD" $bench $(bench_files $bench "$R"); then
    passed=$((passed + 1))
  else
    echo "$bench failed"
    failed=$((failed + 1))
  fi
done

# The MBIST status crossing, on synchronizers that resolve at random near their edge
# shellcheck disable=SC2046
if run_bench "$BUILD" tb_mbist_status $(bench_files tb_mbist_status "$R"); then
  passed=$((passed + 1))
else
  echo "tb_mbist_status failed"
  failed=$((failed + 1))
fi

# Every bench again on copies whose u_cg_ gates are tied open. The outputs must be equal at every
# edge, so that no gate stays shut in a cycle where its registers load.
open=$BUILD/open_gates
mkdir -p "$open"
# shellcheck disable=SC2086
python3 "$T/open_gates.py" "$open" $GATED || exit 1
for bench in tb_in_port tb_parser tb_tap_mbist; do
  # shellcheck disable=SC2046
  run_bench "$open" $bench $(bench_files $bench "$open") > /dev/null || echo "$bench with open gates: no BENCH PASS"
  if same_trace "$bench, gated against open" "$BUILD/$bench.trace" "$open/$bench.trace"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# The comparison must see a gate that misses one of its loads: u_cg_in_total without the clear at
# a segment header.
narrow=$BUILD/narrow_gate
# shellcheck disable=SC2086
python3 "$T/open_gates.py" "$narrow" "$R/sdd_parser.sv" --narrow u_cg_in_total total_load \
  "ref_found_valid && found_hit" > /dev/null || exit 1
# shellcheck disable=SC2046
run_bench "$narrow" tb_parser $(bench_files tb_parser "$narrow") > /dev/null || true
if same_trace "narrowed u_cg_in_total" "$narrow/tb_parser.trace" "$open/tb_parser.trace" > "$narrow/compare.log"; then
  echo "narrowed u_cg_in_total: the comparison does not see the missed load"
  failed=$((failed + 1))
else
  echo "narrowed u_cg_in_total: the comparison sees the missed load, as it must"
  passed=$((passed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
