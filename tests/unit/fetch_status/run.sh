#!/bin/bash
# stat_fetch and response gaps at the pins, checked during runs of the chip testbench: run.sh [RTL folder]
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
R=${1:-$ROOT/rtl}
K=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-$ROOT/build/unit/fetch_status}
JOBS=${JOBS:-3}
mkdir -p "$BUILD"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' \
  "$ROOT/design.json" "$R")
verilator --binary --timing -j "$JOBS" -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -I"$ROOT/tb" \
  --top-module thrush_sdd_tb --Mdir "$BUILD/obj" -o sim $files \
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$ROOT/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$K/sg13g2_io/verilog/sg13g2_io.v" \
  "$K/sg13g2_stdcell/verilog/sg13g2_udp.v" "$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$ROOT/tb/thrush_sdd_tb.sv" "$ROOT/tests/unit/fetch_status/fetch_status_check.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

# run, then the least longest wait, cut responses and held last beats that it must show
failed=0
check_run() {
  local test=$1 min_wait=$2 min_cut=$3 min_held=$4 log=$BUILD/$1.log line
  (cd "$ROOT" && "$BUILD/obj/sim" +test="$test" +seed=1 +period_ns=10) > "$log" 2>&1 || true
  grep '^FETCH STATUS ERROR' "$log" | head -n 5 || true
  grep '^BENCH \(PASS\|FAIL\)' "$log" || echo "BENCH no verdict"
  line=$(grep '^FETCH STATUS \(PASS\|FAIL\)' "$log" || echo "FETCH STATUS no verdict")
  echo "$test: $line"
  if ! grep -q '^BENCH PASS' "$log" || [[ $line != "FETCH STATUS PASS"* ]]; then
    failed=1
    return
  fi
  python3 - "$line" "$min_wait" "$min_cut" "$min_held" <<'PY' || failed=1
import re, sys
line, min_wait, min_cut, min_held = sys.argv[1], *map(int, sys.argv[2:])
cut = int(re.search(r"(\d+) cut", line).group(1))
held = int(re.search(r"(\d+) with the last beat held", line).group(1))
wait = int(re.search(r"longest wait (\d+) cycles", line).group(1))
if wait < min_wait or cut < min_cut or held < min_held:
    sys.exit(f"coverage short: wait {wait} of {min_wait}, cut {cut} of {min_cut}, held {held} of {min_held}")
PY
}

check_run refine 300 0 0
check_run fetch_rowover 0 0 0
check_run mbist 0 1 0
check_run workload 0 0 1

[ "$failed" = 0 ] && echo "FETCH STATUS BENCH PASS" || { echo "FETCH STATUS BENCH FAIL"; exit 1; }
