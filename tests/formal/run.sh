#!/bin/bash
# Formal proofs of tests/formal; exits 1 unless every proof ends as expected.
# usage: tests/formal/run.sh [BUILD_DIR] [MUTANTS...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/formal}" && cd "${1:-$root/build/formal}" && pwd)
shift || true
mutants=${*:-4 95 control}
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

run_sby() {
  local dir=$1 sby=$2 task=${3:-}
  ( cd "$(dirname "$sby")" && timeout 3600 sby -f -d "$dir" "$(basename "$sby")" $task ) \
    > "$dir.log" 2>&1
}

# F1: no index entry leaks, and both cycles of the window are reached
run_sby "$build/f1_prove" "$here/f1_window.sby" prove
expect "F1 no leak" PASS "$build/f1_prove.log"
run_sby "$build/f1_cover" "$here/f1_window.sby" cover
expect "F1 window cycles reached" PASS "$build/f1_cover.log"

# the same proof on the decoder before the fix must fail
mkdir -p "$build/f1_before_fix"
python3 - "$root" "$here" "$build/f1_before_fix" <<'PYTHON'
import sys, os
root, here, out = sys.argv[1:]
text = open(os.path.join(root, "rtl/sdd_dict_ctrl.sv")).read()
fixed = "seg_abort <= begun || state == S_BEGIN;"
if text.count(fixed) != 1:
    sys.exit("sdd_dict_ctrl.sv: the fixed abort line is not found exactly once")
open(os.path.join(out, "sdd_dict_ctrl.sv"), "w").write(text.replace(fixed, "seg_abort <= begun;"))
sby = open(os.path.join(here, "f1_window.sby")).read()
lines = []
for line in sby.splitlines():
    if line == "../../rtl/sdd_dict_ctrl.sv":
        line = os.path.join(out, "sdd_dict_ctrl.sv")
    elif line.startswith("../../"):
        line = os.path.join(root, line[6:])
    elif line.endswith((".sv", ".v")) and " " not in line:
        line = os.path.join(here, line)
    lines.append(line)
open(os.path.join(out, "f1_window.sby"), "w").write("\n".join(lines) + "\n")
PYTHON
run_sby "$build/f1_before_fix/run" "$build/f1_before_fix/f1_window.sby" prove
expect "F1 no leak, decoder before the fix" FAIL "$build/f1_before_fix/run.log"

# surviving mutants against the frozen decoder
for mutant in $mutants; do
  python3 "$here/miter.py" "$mutant" --out "$build/mutant_$mutant" || failures=$((failures + 1))
  run_sby "$build/mutant_$mutant/run" "$build/mutant_$mutant/mutant_$mutant.sby"
  case $mutant in
    control) expect "miter, observable control mutant" FAIL "$build/mutant_$mutant/run.log" ;;
    *) expect "mutant $mutant equivalent" PASS "$build/mutant_$mutant/run.log" ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "formal: FAIL, $failures unexpected results"
  exit 1
fi
echo "formal: PASS"
