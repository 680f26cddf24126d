#!/bin/bash
# Store, fetch port and output port unit testbench in Verilator: run.sh [RTL folder], with BUILD as the output folder
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
R=${1:-$ROOT/rtl}
K=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-$ROOT/build/unit/store}
JOBS=${JOBS:-3}
mkdir -p "$BUILD"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j "$JOBS" \
  --top store_tb -Mdir "$BUILD/obj" -o tb \
  "$R/sdd_pkg.sv" "$R/sdd_sync.sv" "$R/sdd_clock_gate.sv" "$R/sdd_sram_1p.sv" \
  "$R/sdd_blitter.sv" "$R/sdd_fetch.sv" "$R/sdd_out_port.sv" "$R/sdd_store.sv" \
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$K/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$ROOT/tests/unit/store/store_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }
"$BUILD/obj/tb" > "$BUILD/store_tb.log" 2>&1 || true
grep -v '^- ' "$BUILD/store_tb.log" | tail -n 20
tail -n 20 "$BUILD/store_tb.log" | grep -q '^BENCH PASS'
