#!/bin/bash
# SRAM wrapper unit testbench in Verilator: run.sh, or run.sh missed-bist (see tests/unit/README.rst)
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
R=$ROOT/rtl
T=$ROOT/tests/unit/sram
K=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-$ROOT/build/unit/sram}
JOBS=${JOBS:-3}
CYCLES=${CYCLES:-200000}
mkdir -p "$BUILD"

# Ungated copies: the wrappers preprocessed with their gate enables forced to 1, under new names
ungated() {
  local source=$1 module=$2 out=$3
  verilator -E -P -DSDD_SRAM_DOUT_UNGATED "$source" | sed "s/^module $module /module ${module}_ungated /" > "$out"
  grep -q "^module ${module}_ungated " "$out"
  grep -q "assign dout_load = 1'b1;\|assign a_dout_load = 1'b1;" "$out"
}

# build folder, folder of the wrappers under test
run_bench() {
  local out=$1 design=$2
  mkdir -p "$out"
  ungated "$R/sdd_sram_1p.sv" sdd_sram_1p "$out/sdd_sram_1p_ungated.sv"
  ungated "$R/sdd_sram_2p.sv" sdd_sram_2p "$out/sdd_sram_2p_ungated.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j "$JOBS" \
    --top sram_tb -Mdir "$out/obj" -o tb \
    "$R/sdd_clock_gate.sv" "$design/sdd_sram_1p.sv" "$design/sdd_sram_2p.sv" \
    "$out/sdd_sram_1p_ungated.sv" "$out/sdd_sram_2p_ungated.sv" \
    "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$ROOT/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$K/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$T/sram_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; return 1; }
  "$out/obj/tb" +verilator+seed+1 +verilator+rand+reset+2 +cycles="$CYCLES" > "$out/sram_tb.log" 2>&1 || true
  cat "$out/sram_tb.log"
  # The simulator's own summary may follow the verdict.
  grep -q '^BENCH PASS' "$out/sram_tb.log" && ! grep -q '^BENCH FAIL' "$out/sram_tb.log"
}

# The bench on copies of both wrappers whose gate enables leave out the BIST port's MEN. It must
# fail, with mismatches in every one of the four read data registers.
if [ "${1:-}" = missed-bist ]; then
  bad=$BUILD/missed_bist
  mkdir -p "$bad"
  python3 - "$R" "$bad" <<'EOF'
import sys

source, target = sys.argv[1], sys.argv[2]
edits = {
    "sdd_sram_1p.sv": [("access_q <= macro_men | bist_men_q;", "access_q <= macro_men;")],
    "sdd_sram_2p.sv": [("a_access_q <= macro_a_men | bist_a_men_q;", "a_access_q <= macro_a_men;"),
                       ("b_access_q <= macro_b_men | bist_b_men_q;", "b_access_q <= macro_b_men;")],
}
for name, pairs in edits.items():
    text = open(f"{source}/{name}").read()
    for old, new in pairs:
        if text.count(old) != 1:
            sys.exit(f"missed-bist: {name} has no single line '{old}'")
        text = text.replace(old, new)
    open(f"{target}/{name}", "w").write(text)
EOF
  diff "$R/sdd_sram_1p.sv" "$bad/sdd_sram_1p.sv" || true
  diff "$R/sdd_sram_2p.sv" "$bad/sdd_sram_2p.sv" || true
  if run_bench "$bad" "$bad" > "$bad/run.log"; then
    echo "missed-bist: the bench passes with the BIST port left out of the gate enables"
    exit 1
  fi
  grep '^MISMATCH\|^BENCH' "$bad/sram_tb.log"
  for group in w64.dout w32.dout 2p.a_dout 2p.b_dout; do
    if ! grep -q "^MISMATCH $group [1-9]" "$bad/sram_tb.log"; then
      echo "missed-bist: no mismatch of $group"
      exit 1
    fi
  done
  echo "missed-bist: the bench fails in all four read data registers, as it must"
  exit 0
fi

run_bench "$BUILD/gated" "$R"
