#!/bin/bash
# Row buffer against release 1.3's in Verilator: run.sh, or run.sh offset (see below)
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
R=$ROOT/rtl
T=$ROOT/tests/unit/rowbuf
K=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-$ROOT/build/unit/rowbuf}
JOBS=${JOBS:-3}
SEED=${SEED:-1}
mkdir -p "$BUILD"

# build folder, row buffer file, simulation arguments
run_bench() {
  local out=$1 rtl=$2
  shift 2
  mkdir -p "$out"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j "$JOBS" \
    --top rowbuf_tb -Mdir "$out/obj" -o tb \
    "$R/sdd_pkg.sv" "$R/sdd_clock_gate.sv" "$R/sdd_ref_shifter.sv" "$rtl" \
    "$T/sdd_ref_shifter_r13.sv" "$T/sdd_row_buffer_r13.sv" "$T/rowbuf_tb.sv" \
    "$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$K/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; return 1; }
  "$out/obj/tb" +seed="$SEED" "$@" > "$out/rowbuf_tb.log" 2>&1 || true
  grep -v "^- " "$out/rowbuf_tb.log" | tail -n 60
  tail -n 5 "$out/rowbuf_tb.log" | grep -q '^BENCH PASS'
}

# The bench on a copy of the row buffer whose AT pixel is read one column to
# the right. It must fail, on at_pixel and nothing else, within its first 50
# mismatches.
if [ "${1:-}" = offset ]; then
  bad=$BUILD/offset
  mkdir -p "$bad"
  python3 - "$R/sdd_row_buffer.sv" "$bad/sdd_row_buffer.sv" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
read = "    at_column = $signed({2'b00, next_x}) + 12'(at_column_offset);\n"
if text.count(read) != 1:
    sys.exit("offset: the AT read of sdd_row_buffer.sv is not in the expected form")
open(sys.argv[2], "w").write(text.replace(read, read.replace(");\n", ") + 12'sd1;\n")))
PYTHON
  diff "$R/sdd_row_buffer.sv" "$bad/sdd_row_buffer.sv" || true
  if run_bench "$bad" "$bad/sdd_row_buffer.sv" +max_mismatches=50; then
    echo "offset: the bench passes with the AT pixel a column off"
    exit 1
  fi
  others=$(grep '^FAIL cycle' "$bad/rowbuf_tb.log" | grep -vc ': at_pixel is' || true)
  if ! grep -q '^FAIL cycle .*: at_pixel is' "$bad/rowbuf_tb.log" || [ "$others" -ne 0 ]; then
    echo "offset: expected at_pixel mismatches and nothing else, got $others others"
    exit 1
  fi
  echo "offset: the bench fails on at_pixel with the AT pixel a column off, as it must"
  exit 0
fi

run_bench "$BUILD/bench" "$R/sdd_row_buffer.sv"
