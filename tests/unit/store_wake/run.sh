#!/bin/bash
# Wake-up benches of the blitter's idle gate in Verilator: run.sh [drop-sink-start], with BUILD as the output folder
#
# Without an argument: the blitter bench (wake_tb.sv) and the store bench of tests/unit/store with
# an ungated copy of the store beside it (UNGATED_REFERENCE). With drop-sink-start: the store bench
# with a blitter whose idle gate leaves sink_start out, which must fail.
set -euo pipefail
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
R=$ROOT/rtl
K=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-$ROOT/build/unit/store_wake}
JOBS=${JOBS:-3}
MODE=${1:-}
mkdir -p "$BUILD"

KIT_FILES=("$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$K/sg13g2_stdcell/verilog/sg13g2_udp.v")
VERILATE=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j "$JOBS")

# ungated copies of the store, the fetch port and the blitter
COPIES=$BUILD/copies
mkdir -p "$COPIES"
for unit in store fetch blitter; do
  sed -e 's/\bsdd_\(store\|fetch\|blitter\)\b/sdd_\1_open/g' -e 's/\bsdd_clock_gate\b/sdd_clock_gate_open/g' \
    "$R/sdd_$unit.sv" > "$COPIES/sdd_${unit}_open.sv"
done

store_bench() {
  local name=$1 blitter=$2
  shift 2
  "${VERILATE[@]}" -DUNGATED_REFERENCE --top store_tb -Mdir "$BUILD/$name/obj" -o tb \
    "$R/sdd_pkg.sv" "$R/sdd_sync.sv" "$R/sdd_clock_gate.sv" "$R/sdd_sram_1p.sv" \
    "$blitter" "$R/sdd_fetch.sv" "$R/sdd_out_port.sv" "$R/sdd_store.sv" \
    "$HERE/open_gate.sv" "$COPIES/sdd_blitter_open.sv" "$COPIES/sdd_fetch_open.sv" "$COPIES/sdd_store_open.sv" \
    "${KIT_FILES[@]}" "$ROOT/tests/unit/store/store_tb.sv" > "$BUILD/$name/build.log" 2>&1 \
    || { tail -20 "$BUILD/$name/build.log"; exit 1; }
  "$BUILD/$name/obj/tb" "$@" > "$BUILD/$name/store_tb.log" 2>&1 || true
}

if [ "$MODE" = drop-sink-start ]; then
  mkdir -p "$BUILD/drop"
  python3 "$HERE/variants.py" "$BUILD/variants"
  sed 's/\bsdd_blitter_drop_sink_start\b/sdd_blitter/' "$BUILD/variants/sdd_blitter_drop_sink_start.sv" \
    > "$BUILD/drop/sdd_blitter.sv"
  # The blitter's own assertion would stop the run at the first lost pixel, so it is off here.
  store_bench drop "$BUILD/drop/sdd_blitter.sv" +verilator+noassert
  grep -m 3 '^BENCH ERROR' "$BUILD/drop/store_tb.log" || true
  grep '^BENCH FAIL\|^BENCH PASS' "$BUILD/drop/store_tb.log" || true
  if grep -q '^BENCH PASS' "$BUILD/drop/store_tb.log"; then
    echo "store bench passes with sink_start left out of the idle gate's enable"
    exit 1
  fi
  echo "store bench fails with sink_start left out of the idle gate's enable, as it must"
  exit 0
fi

# blitter bench, on inputs that need not keep the store's and the decoder's protocols
python3 "$HERE/variants.py" "$BUILD/variants"
mkdir -p "$BUILD/blitter"
"${VERILATE[@]}" --top wake_tb -Mdir "$BUILD/blitter/obj" -o tb -I"$BUILD/variants" \
  "$R/sdd_pkg.sv" "$R/sdd_clock_gate.sv" "$R/sdd_blitter.sv" "$HERE/open_gate.sv" "$COPIES/sdd_blitter_open.sv" \
  $(cat "$BUILD/variants/files.txt") "$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$K/sg13g2_stdcell/verilog/sg13g2_udp.v" "$HERE/wake_tb.sv" > "$BUILD/blitter/build.log" 2>&1 \
  || { tail -20 "$BUILD/blitter/build.log"; exit 1; }
"$BUILD/blitter/obj/tb" +verilator+noassert > "$BUILD/blitter/wake_tb.log" 2>&1 || true
grep -v '^BENCH ERROR\|^- /\|^- [SV]' "$BUILD/blitter/wake_tb.log" | tail -n 36
grep -m 5 '^BENCH ERROR' "$BUILD/blitter/wake_tb.log" || true
tail -n 10 "$BUILD/blitter/wake_tb.log" | grep -q '^BENCH PASS'

# store bench beside an ungated store
mkdir -p "$BUILD/store"
store_bench store "$R/sdd_blitter.sv"
grep -v '^- ' "$BUILD/store/store_tb.log" | tail -n 12
tail -n 20 "$BUILD/store/store_tb.log" | grep -q '^BENCH PASS'
