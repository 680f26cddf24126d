#!/bin/bash
# The power breakdown on a sign-off power run and on bad copies of its report, table and netlist.
# Every bad copy must fail with its own message; the run itself must pass.
# usage: tests/power_breakdown/run.sh RUN_DIR WORK_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
if [ $# -ne 2 ]; then
  echo "power_breakdown: usage: $0 RUN_DIR WORK_DIR"
  exit 1
fi
run=$(realpath "$1")
netlist=$run/layout/final.v
work=$(mkdir -p "$2" && cd "$2" && pwd)
failures=0
for input in "$run/report.json" "$run/power/instances.tsv" "$netlist"; do
  if [ ! -f "$input" ]; then
    echo "power_breakdown: $input is missing"
    exit 1
  fi
done

# copy NAME: a run folder with the real report and table
copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/power"
  cp "$run/report.json" "$work/$1/report.json"
  cp "$run/power/instances.tsv" "$work/$1/power/instances.tsv"
}

# expect NAME STATUS PATTERN [NETLIST]: the breakdown of copy NAME ends with STATUS and prints PATTERN
expect() {
  local name=$1 status=$2 pattern=$3 list=${4:-$netlist}
  "$python" "$root/scripts/power_breakdown.py" "$work/$name" --netlist "$list" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ] || ! grep -q -e "$pattern" "$work/$name.log"; then
    echo "power_breakdown: $name: exit $got, expected $status with '$pattern'"
    tail -3 "$work/$name.log"
    failures=$((failures + 1))
  else
    echo "power_breakdown: $name: exit $got as expected ($(grep -m1 -e "$pattern" "$work/$name.log"))"
  fi
}

copy good
expect good 0 "^all "

copy no_column
cut -f1,2,3,5,6 "$run/power/instances.tsv" > "$work/no_column/power/instances.tsv"
expect no_column 1 "lacks the columns switching_w"

copy no_figure
"$python" - "$work/no_figure/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["pad_power_mw"]
json.dump(report, open(sys.argv[1], "w"))
PY
expect no_figure 1 "lacks the figures pad_power_mw"

copy bad_line
sed -i '2s/\t[^\t]*$/\tnan?/' "$work/bad_line/power/instances.tsv"
expect bad_line 1 "line 2 is not understood"

copy unknown_name
printf 'u_stray_buffer\tsg13g2_buf_1\t1e-6\t1e-6\t0.0\t2e-6\n' >> "$work/unknown_name/power/instances.tsv"
expect unknown_name 1 "u_stray_buffer (sg13g2_buf_1) is in the power table but not in the netlist"

# a cell of the netlist with no path to any unit
copy loose_cell
printf '_999999_\tsg13g2_buf_1\t1e-6\t1e-6\t0.0\t2e-6\n' >> "$work/loose_cell/power/instances.tsv"
sed '$d' "$netlist" > "$work/loose_cell.v"
tail -n 1 "$netlist" | grep -q endmodule || { echo "power_breakdown: $netlist does not end with endmodule"; exit 1; }
printf ' sg13g2_buf_1 _999999_ (.A(stray_in),\n    .X(stray_out));\nendmodule\n' >> "$work/loose_cell.v"
expect loose_cell 1 "_999999_ (sg13g2_buf_1) cannot be placed in a unit" "$work/loose_cell.v"

if [ "$failures" -ne 0 ]; then
  echo "power_breakdown: test FAIL ($failures cases)"
  exit 1
fi
echo "power_breakdown: test pass"
