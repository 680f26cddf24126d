#!/bin/sh
# Builds the abort testbench and sweeps every kind of abort over each victim: run.sh BUILD_DIR [RTL_DIR]
set -e
build=${1:?build folder}
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
rtl=${2:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
python3 "$root/tests/unit/decoder/gen_vectors.py" "$build/vec" > /dev/null

# every RTL file of the design but the chip top, which holds the pads
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/')[-1] for f in json.load(open(sys.argv[2]))['files'] if not f.endswith('thrush_sdd.sv')))" "$rtl" "$root/design.json")
# shellcheck disable=SC2086
verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module abort_tb \
  --Mdir "$build/obj" -o tb $files "$here/abort_tb.sv" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${CLOCK_GATE_MODEL:?simulation model of sg13g2_slgcp_1}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

passed=0
failed=0
for pair in ref_t0_0:ref_t1_1 ref_t1_1:ref_t0_2 agg_0:ref_t0_3 gen_t2_at1:gen_t1_at0; do
  victim=${pair%%:*}
  check=${pair##*:}
  for kind in resync quiesce refusal; do
    log=$build/${kind}_$victim.log
    if "$build/obj/tb" +victim="$build/vec/$victim.hex" +check="$build/vec/$check.hex" +kind=$kind \
        > "$log" 2>&1 && grep -q "BENCH PASS" "$log"; then
      echo "pass $kind $victim then $check: $(grep FIGURE "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL $kind $victim then $check"; grep -m3 "BENCH FAIL\|Error\|error" "$log" || tail -3 "$log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
