#!/bin/bash
# Builds and runs the front-end unit testbenches in Verilator.
# BUILD is the output folder; UNITS may name a folder that holds stand-ins for
# sdd_dict_ctrl.sv or sdd_store.sv while those units are missing from rtl/.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
R=$ROOT/rtl
T=$ROOT/tests/unit/front
K=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-/var/cache/thrush_sdd/h_front/unit}
JOBS=${JOBS:-3}
mkdir -p "$BUILD"

unit_files() {
  local name=$1
  shift
  if [ -f "$R/$name.sv" ]; then
    for f in "$name" "$@"; do echo "$R/$f.sv"; done
  elif [ -n "${UNITS:-}" ] && [ -f "$UNITS/$name.sv" ]; then
    echo "$UNITS/$name.sv"
  else
    echo "missing $name.sv: set UNITS to a folder that holds it" >&2
    exit 1
  fi
}

run_bench() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j "$JOBS" \
    --top "$top" -Mdir "$BUILD/$top" -o tb "$@" "$T/$top.sv" > "$BUILD/$top.build.log" 2>&1
  "$BUILD/$top/tb" | tee "$BUILD/$top.log" | grep -v '^- '
  tail -n 20 "$BUILD/$top.log" | grep -q '^BENCH PASS'
}

DICT=$(unit_files sdd_dict_ctrl sdd_mq_decoder sdd_int_decoder sdd_ctx_state sdd_ctx_generic sdd_ctx_refine sdd_row_buffer sdd_ref_shifter)
STORE=$(unit_files sdd_store sdd_blitter sdd_fetch sdd_out_port)
MEMORIES="$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
  $K/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

passed=0
failed=0
for bench in tb_in_port tb_parser tb_tap_mbist; do
  case $bench in
    tb_in_port) files="$R/sdd_sync.sv $R/sdd_reset_sync.sv $R/sdd_in_port.sv $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v
      $K/sg13g2_stdcell/verilog/sg13g2_udp.v" ;;
    tb_parser) files="$R/sdd_pkg.sv $R/sdd_parser.sv" ;;
    tb_tap_mbist) files="$R/sdd_pkg.sv $R/sdd_sync.sv $R/sdd_reset_sync.sv $R/sdd_clock_gate.sv $R/sdd_sram_1p.sv
      $R/sdd_sram_2p.sv $R/sdd_in_port.sv $R/sdd_parser.sv $R/sdd_revision.sv $R/sdd_tap.sv $R/sdd_mbist.sv $R/sdd_core.sv $R/thrush_sdd.sv
      $DICT $STORE $MEMORIES $K/sg13g2_io/verilog/sg13g2_io.v $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v
      $K/sg13g2_stdcell/verilog/sg13g2_udp.v" ;;
  esac
  # shellcheck disable=SC2086
  if run_bench $bench $files; then
    passed=$((passed + 1))
  else
    echo "$bench failed"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
