#!/bin/sh
# Builds the decoder unit testbench and runs every vector: run.sh BUILD_DIR
set -e
build=${1:?build folder}
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 "$here/gen_vectors.py" "$build/vec"
verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module dict_ctrl_tb \
  --Mdir "$build/obj" -o tb \
  "$root/rtl/sdd_pkg.sv" "$root/rtl/sdd_clock_gate.sv" "$root/rtl/sdd_sram_2p.sv" \
  "$root/rtl/sdd_mq_decoder.sv" "$root/rtl/sdd_int_decoder.sv" "$root/rtl/sdd_ctx_state.sv" \
  "$root/rtl/sdd_ctx_generic.sv" "$root/rtl/sdd_ctx_refine.sv" "$root/rtl/sdd_ref_shifter.sv" \
  "$root/rtl/sdd_row_buffer.sv" "$root/rtl/sdd_dict_ctrl.sv" "$here/dict_ctrl_tb.sv" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${CLOCK_GATE_MODEL:?simulation model of sg13g2_slgcp_1}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
passed=0
failed=0
for name in $(cat "$build/vec/list.txt"); do
  if "$build/obj/tb" +vec="$build/vec/$name.hex" > "$build/$name.log" 2>&1 && grep -q "BENCH PASS" "$build/$name.log"; then
    echo "pass $name $(grep FIGURE "$build/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name"; grep -m3 "FAIL\|Error\|error" "$build/$name.log" || tail -3 "$build/$name.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
