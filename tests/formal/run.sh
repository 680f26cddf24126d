#!/bin/bash
# Formal proofs of tests/formal; exits 1 unless every proof ends as expected.
# usage: tests/formal/run.sh [BUILD_DIR] [STEPS...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/formal}" && cd "${1:-$root/build/formal}" && pwd)
shift || true
steps=${*:-mq_state int_dec_bit rows_dec_bit rows_at_y mq_state_control rows_at_y_control \
  4 95 control 18 18_control 29 29_control}
failures=0

# expect NAME VERDICT LOG: the last line of an sby run must be DONE (VERDICT, ...)
expect() {
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$3" | tail -1 | cut -c7-)
  if [ "$verdict" = "$2" ]; then
    echo "formal: $1: $verdict as expected"
  else
    echo "formal: $1: ${verdict:-no verdict}, expected $2 (see $3)"
    failures=$((failures + 1))
  fi
}

# expect_unproved NAME ASSERTION LOG: the base case holds and the induction
# fails on ASSERTION with a counterexample; a time-out does not count
expect_unproved() {
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$3" | tail -1 | cut -c7-)
  if [ "$verdict" = "UNKNOWN" ] && grep -q "returned pass for basecase" "$3" \
      && grep -q "returned FAIL for induction" "$3" \
      && grep -q "summary:   failed assertion dict_miter\.$2\." "$3"; then
    echo "formal: $1: not proved, induction fails on $2 as expected"
  else
    echo "formal: $1: ${verdict:-no verdict}, expected an induction failure on $2 (see $3)"
    failures=$((failures + 1))
  fi
}

run_sby() {
  local dir=$1 sby=$2 task=${3:-}
  ( cd "$(dirname "$sby")" && timeout 3600 sby -f -d "$dir" "$(basename "$sby")" $task ) \
    > "$dir.log" 2>&1
}

# patched_copy OUT SBY RTL OLD NEW [DEPTH]: a copy of the proof SBY in OUT, on a
# copy of the RTL file whose line OLD (found exactly once) reads NEW
patched_copy() {
  mkdir -p "$1"
  python3 - "$root" "$here" "$@" <<'PYTHON' || failures=$((failures + 1))
import os, re, sys
root, here, out, sby_name, rtl, old, new = sys.argv[1:8]
text = open(os.path.join(root, rtl)).read()
if text.count(old) != 1:
    sys.exit(f"{rtl}: '{old}' is not found exactly once")
copy = os.path.join(out, os.path.basename(rtl))
open(copy, "w").write(text.replace(old, new))
sby = open(os.path.join(here, sby_name)).read()
if len(sys.argv) > 8:
    sby = re.sub(r"^depth \d+$", f"depth {sys.argv[8]}", sby, flags=re.M)
lines = []
for line in sby.splitlines():
    if line == "../../" + rtl:
        line = copy
    elif line.startswith("../../"):
        line = os.path.join(root, line[6:])
    elif line.endswith((".sv", ".v")) and " " not in line:
        line = os.path.join(here, line)
    lines.append(line)
open(os.path.join(out, sby_name), "w").write("\n".join(lines) + "\n")
PYTHON
}

# F1: no index entry leaks, and both cycles of the window are reached
run_sby "$build/f1_prove" "$here/f1_window.sby" prove
expect "F1 no leak" PASS "$build/f1_prove.log"
run_sby "$build/f1_cover" "$here/f1_window.sby" cover
expect "F1 window cycles reached" PASS "$build/f1_cover.log"

# the same proof on the decoder before the fix must fail
patched_copy "$build/f1_before_fix" f1_window.sby rtl/sdd_dict_ctrl.sv \
  "seg_abort <= begun || state == S_BEGIN;" "seg_abort <= begun;"
run_sby "$build/f1_before_fix/run" "$build/f1_before_fix/f1_window.sby" prove
expect "F1 no leak, decoder before the fix" FAIL "$build/f1_before_fix/run.log"

# what the MBIST sequencer drives at the decoder's BIST port, which the
# proof of mutant 18 assumes
run_sby "$build/mbist_env" "$here/mbist_env.sby"
expect "MBIST environment" PASS "$build/mbist_env.log"

# the same on a sequencer that drops quiesce one cycle after bist_en must fail
patched_copy "$build/mbist_early" mbist_env.sby rtl/sdd_mbist.sv \
  "if (wait_count == 3'd4) begin" "if (wait_count == 3'd1) begin" 24
run_sby "$build/mbist_early/run" "$build/mbist_early/mbist_env.sby"
expect "MBIST environment, quiesce dropped early" FAIL "$build/mbist_early/run.log"

# sram_mutant OUT LINE: the SRAM wrapper miter against a copy of the two-port
# wrapper without LINE (found exactly once)
sram_mutant() {
  mkdir -p "$1"
  python3 - "$root" "$here" "$@" <<'PYTHON' || failures=$((failures + 1))
import os, sys
root, here, out, line = sys.argv[1:5]
text = open(os.path.join(root, "rtl/sdd_sram_2p.sv")).read()
if text.count(line + "\n") != 1:
    sys.exit(f"sdd_sram_2p.sv: '{line}' is not found exactly once")
text = text.replace(line + "\n", "").replace("module sdd_sram_2p (", "module sdd_sram_2p_mutant (", 1)
open(os.path.join(out, "sdd_sram_2p_mutant.sv"), "w").write(text)
lines = []
for entry in open(os.path.join(here, "sram_reset.sby")).read().splitlines():
    if entry.startswith("../../"):
        entry = os.path.join(root, entry[6:])
    elif entry == "sdd_sram_2p_mutant.sv":
        entry = os.path.join(out, entry)
    elif entry.endswith((".sv", ".v")) and " " not in entry:
        entry = os.path.join(here, entry)
    lines.append(entry)
open(os.path.join(out, "sram_reset.sby"), "w").write("\n".join(lines) + "\n")
PYTHON
}

# The two-port wrapper's BIST address register without its reset: the macro
# reads it only with BIST_EN high, and the first edge after a reset loads it
# together with BIST_EN's register. Without the reset of that register the
# miter must fail.
sram_mutant "$build/sram_bist_addr" "      bist_addr_q <= '0;"
run_sby "$build/sram_bist_addr/run" "$build/sram_bist_addr/sram_reset.sby"
expect "SRAM wrapper, BIST address without reset" PASS "$build/sram_bist_addr/run.log"
sram_mutant "$build/sram_bist_en" "      bist_en_q <= 1'b0;"
run_sby "$build/sram_bist_en/run" "$build/sram_bist_en/sram_reset.sby"
expect "SRAM wrapper, BIST_EN register without reset" FAIL "$build/sram_bist_en/run.log"

# Inputs that the shared blocks of mutants 18 and 29 read only under a
# condition (the controls never compare the input and must fail), then the
# surviving mutants against the frozen decoder.
for step in $steps; do
  case $step in
    *_control|control) verdict=FAIL ;;
    *) verdict=PASS ;;
  esac
  case $step in
    mq_state*|int_dec_bit|rows_*|blitter_px_data)
      depth=2
      [ $verdict = FAIL ] && depth=6
      python3 "$here/sampled_miter.py" "$step" --out "$build/sampled_$step" --depth $depth \
        || failures=$((failures + 1))
      run_sby "$build/sampled_$step/run" "$build/sampled_$step/sampled_$step.sby"
      expect "sampled input, $step" $verdict "$build/sampled_$step/run.log"
      continue
      ;;
    18*|29*) generator=context_miter.py ;;
    *) generator=miter.py ;;
  esac
  python3 "$here/$generator" "$step" --out "$build/mutant_$step" || failures=$((failures + 1))
  run_sby "$build/mutant_$step/run" "$build/mutant_$step/mutant_$step.sby"
  case $step in
    control) expect "miter, observable control mutant" FAIL "$build/mutant_$step/run.log" ;;
    18_control) expect_unproved "mutant 18 without the exchange" u_request "$build/mutant_$step/run.log" ;;
    18_visible) expect_unproved "template-1 address bit 7 tied low" u_request "$build/mutant_$step/run.log" ;;
    29_control) expect_unproved "at_y[5] inverted during a bitmap" u_at_y "$build/mutant_$step/run.log" ;;
    *) expect "mutant $step equivalent" PASS "$build/mutant_$step/run.log" ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "formal: FAIL, $failures unexpected results"
  exit 1
fi
echo "formal: PASS"
