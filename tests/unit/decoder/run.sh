#!/bin/sh
# Builds the decoder unit testbench and runs every vector, the interrupted decodes and the wake-up runs: run.sh BUILD_DIR
set -e
build=${1:?build folder}
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
python3 "$here/gen_vectors.py" "$build/vec"

# The copy with its idle gate held open, and a copy whose wake-up can leave out
# one input (+drop_start, +drop_quiesce or +drop_word) or which can stop with
# the row buffer's reads in flight (+drop_rows), for the bench to catch.
python3 - "$root/rtl/sdd_dict_ctrl.sv" "$build" <<'PYTHON'
import sys
source, build = sys.argv[1], sys.argv[2]
text = open(source).read()

def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("sdd_dict_ctrl.sv: '%s' is not found exactly once" % old)
    return text.replace(old, new)

opened = replace_once(text, "module sdd_dict_ctrl #(", "module sdd_dict_ctrl_open #(")
opened = replace_once(opened, ".enable(unit_enable),", ".enable(1'b1),")
open(build + "/sdd_dict_ctrl_open.sv", "w").write(opened)

mutant = replace_once(text, "module sdd_dict_ctrl #(", "module sdd_dict_ctrl_mutant #(")
mutant = replace_once(mutant, "assign unit_wake = dec_start ||", "assign unit_wake = (dec_start && !drop_start) ||")
mutant = replace_once(mutant, "(quiesce && !quiesce_held)", "(quiesce && !quiesce_held && !drop_quiesce)")
mutant = replace_once(mutant, "(word_rd_valid && word_rd_ready) || word_rd_rvalid;",
                      "(word_rd_valid && word_rd_ready) || (word_rd_rvalid && !drop_word);")
mutant = replace_once(mutant, "rb_idle && !word_returned;", "(rb_idle || drop_rows) && (!word_returned || drop_rows);")
mutant = replace_once(mutant, "  logic unit_wake;\n",
                      "  logic unit_wake;\n  bit drop_start = $test$plusargs(\"drop_start\");\n"
                      "  bit drop_quiesce = $test$plusargs(\"drop_quiesce\");\n"
                      "  bit drop_word = $test$plusargs(\"drop_word\");\n"
                      "  bit drop_rows = $test$plusargs(\"drop_rows\");\n")
open(build + "/sdd_dict_ctrl_mutant.sv", "w").write(mutant)
PYTHON

# build NAME GATED_MODULE EXTRA_FILE
build() {
  verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module dict_ctrl_tb \
    -DDICT_GATED="$2" --Mdir "$build/obj_$1" -o tb \
    "$root/rtl/sdd_pkg.sv" "$root/rtl/sdd_clock_gate.sv" "$root/rtl/sdd_sram_2p.sv" \
    "$root/rtl/sdd_mq_decoder.sv" "$root/rtl/sdd_int_decoder.sv" "$root/rtl/sdd_ctx_state.sv" \
    "$root/rtl/sdd_ctx_generic.sv" "$root/rtl/sdd_ctx_refine.sv" "$root/rtl/sdd_ref_shifter.sv" \
    "$root/rtl/sdd_row_buffer.sv" "$root/rtl/sdd_dict_ctrl.sv" "$build/sdd_dict_ctrl_open.sv" $3 \
    "$here/dict_ctrl_tb.sv" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${CLOCK_GATE_MODEL:?simulation model of sg13g2_slgcp_1}" > "$build/build_$1.log" 2>&1 \
    || { tail -20 "$build/build_$1.log"; exit 1; }
}
build gated sdd_dict_ctrl
build mutant sdd_dict_ctrl_mutant "$build/sdd_dict_ctrl_mutant.sv"

passed=0
failed=0

# run NAME ARGS...: one run that must end with BENCH PASS
run() {
  name=$1
  shift
  if "$build/obj_gated/tb" "$@" > "$build/$name.log" 2>&1 && grep -q "BENCH PASS" "$build/$name.log"; then
    echo "pass $name $(grep FIGURE "$build/$name.log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "FAIL $name"; grep -m3 "FAIL\|Error\|error" "$build/$name.log" || tail -3 "$build/$name.log"
    failed=$((failed + 1))
  fi
}

# miss NAME ARGS...: a run of the mutant that must end with BENCH FAIL
miss() {
  name=$1
  shift
  "$build/obj_mutant/tb" "$@" > "$build/$name.log" 2>&1 || true
  if grep -q "BENCH FAIL" "$build/$name.log" && ! grep -q "BENCH PASS" "$build/$name.log"; then
    echo "pass $name fails as it must: $(grep -m1 "BENCH FAIL" "$build/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the bench does not see the wake-up input left out"
    failed=$((failed + 1))
  fi
}

for name in $(cat "$build/vec/list.txt"); do
  run "$name" +vec="$build/vec/$name.hex"
done

# Aborts and quiesces in every cycle of the first reference load and symbol of
# a refinement, then refusals of the segment and of each symbol.
ref=$build/vec/ref_t0_0.hex
run interrupt_abort +vec="$ref" +mode=interrupt +kind=abort +from=0 +to=${ABORT_TO:-400}
run interrupt_quiesce +vec="$ref" +mode=interrupt +kind=quiesce +from=0 +to=${ABORT_TO:-400}
run interrupt_refuse_begin +vec="$ref" +mode=interrupt +kind=refuse_begin
run interrupt_refuse_alloc +vec="$ref" +mode=interrupt +kind=refuse_alloc +from=0 +to=7
run interrupt_agg_abort +vec="$build/vec/agg_0.hex" +mode=interrupt +kind=abort +from=0 +to=${ABORT_TO:-400}

for name in gen_t1_at0 ref_t0_0 agg_0; do
  run "wake_$name" +vec="$build/vec/$name.hex" +mode=wake
done

for input in start quiesce word; do
  miss "drop_$input" +vec="$ref" +mode=wake +drop_$input
done
miss drop_rows_word +vec="$ref" +mode=interrupt +kind=abort +from=0 +to=${ABORT_TO:-400} +drop_rows +drop_word

echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
