#!/bin/bash
# Core driven with the streams of gen_streams.py in Verilator: run.sh [wide] [RTL_DIR], with BUILD as the output folder
#
# Without "wide" the core is built at the package's SYM_MAX_WIDTH and runs the streams of
# that width. With it, the core is built at SYM_MAX_WIDTH 768, the largest that the plan
# allows, and runs the wide symbols.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
T=$ROOT/tests/unit/streams
width_args=()
streams="resync_refine resync_generic corner_fetch mbist_refine large_fetch"
if [ "${1:-}" = wide ]; then
  width_args=(-GSYM_MAX_WIDTH=768)
  streams="wide_symbols"
  shift
fi
R=${1:-$ROOT/rtl}
K=$PDK_ROOT/ihp-sg13g2/libs.ref
S=$K/sg13g2_sram/verilog
BUILD=${BUILD:-$ROOT/build/unit/streams}
JOBS=${JOBS:-3}
mkdir -p "$BUILD"
# shellcheck disable=SC2086
python3 "$T/gen_streams.py" "$BUILD/vec" $streams

# every RTL file of the design but the chip top, which holds the pads
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/')[-1] for f in json.load(open(sys.argv[2]))['files'] if not f.endswith('thrush_sdd.sv')))" "$R" "$ROOT/design.json")
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j "$JOBS" \
  --top streams_tb "${width_args[@]}" -Mdir "$BUILD/obj" -o tb $files \
  "$S/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$S/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$S/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$S/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$K/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$K/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$T/streams_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

# The simulation goes on past a failed assertion, so that the run still reports
# what it saw at the ports, but any assertion error fails the run.
passed=0
failed=0
for name in ${STREAMS:-$streams}; do
  log=$BUILD/$name.log
  "$BUILD/obj/tb" +case="$BUILD/vec/$name" +verilator+error+limit+1000000 > "$log" 2>&1 || true
  errors=$(grep -c '%Error' "$log" || true)
  if tail -n 5 "$log" | grep -q '^BENCH PASS' && [ "$errors" -eq 0 ]; then
    echo "pass $name: $(grep FIGURE "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $errors assertion errors"
    grep -m1 '%Error' "$log" || true
    grep -m1 'FIGURE\|BENCH FAIL' "$log" || tail -n 3 "$log"
    # the attempt behind the failing wait
    wait_index=$(sed -n 's/^BENCH FAIL at wait \([0-9]*\):.*/\1/p' "$log" | head -n 1)
    if [ -n "$wait_index" ]; then
      echo "  in: $(sed -n "$((wait_index + 1))p" "$BUILD/vec/$name.labels")"
    fi
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
