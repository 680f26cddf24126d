#!/bin/bash
# The GDS comparison on bad copies of a new GDS, each against the new GDS itself, so that only the
# copy's own change shows: one Activ fill square moved, one Metal5 square added, the top cell renamed
# and a cut-off file must fail, and one Metal2 square added must pass with Metal2 listed. The new GDS
# against the base ends as the comparison says.
# usage: tests/gds_compare/run.sh NEW_GDS BASE_GDS WORK_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
if [ $# != 3 ]; then
  echo "gds_compare: usage: $0 NEW_GDS BASE_GDS WORK_DIR"
  exit 1
fi
new=$(realpath "$1")
base=$(realpath "$2")
work=$(mkdir -p "$3" && cd "$3" && pwd)
failures=0
cases=0

# check NAME GDS EXPECTED [PATTERN...]: EXPECTED is pass or fail, and each pattern must match
# exactly one line of the comparison
check() {
  local name=$1 gds=$2 expected=$3 log=$work/$1.log status last pattern count ok=1
  shift 3
  cases=$((cases + 1))
  "$python" "$root/scripts/compare_gds.py" "$gds" "$new" > "$log" 2>&1
  status=$?
  last=$(tail -1 "$log")
  if [ "$expected" = pass ] && { [ "$status" != 0 ] || [[ "$last" != "compare_gds: PASS ("* ]]; }; then
    echo "gds_compare: $name: exit $status, last line '$last', expected a pass (see $log)"
    ok=0
  fi
  if [ "$expected" = fail ] && { [ "$status" != 1 ] || [[ "$last" != "compare_gds: FAIL ("* ]]; }; then
    echo "gds_compare: $name: exit $status, last line '$last', expected a failure (see $log)"
    ok=0
  fi
  for pattern in "$@"; do
    count=$(grep -cE "^compare_gds: .*$pattern" "$log")
    if [ "$count" = 1 ]; then
      echo "gds_compare: $name: $(grep -E "^compare_gds: .*$pattern" "$log" | sed 's/^compare_gds: *//')"
    else
      echo "gds_compare: $name: $count lines matching '$pattern', expected 1 (see $log)"
      ok=0
    fi
  done
  if [ "$ok" = 1 ]; then
    if [ "$expected" = pass ]; then
      echo "gds_compare: $name: passes as expected, $last"
    else
      echo "gds_compare: $name: fails as expected, $last"
    fi
  else
    failures=$((failures + 1))
  fi
}

if ! "$python" "$here/make_bad.py" "$new" "$work" > "$work/make_bad.log" 2>&1; then
  cat "$work/make_bad.log"
  echo "gds_compare: cannot make the bad copies of $new"
  exit 1
fi
cat "$work/make_bad.log"

# Moving the 3.6 um square by 1 um gives an XOR of 2 x 1 x 3.6 um2.
check activ_moved "$work/activ_moved.gds" fail \
  " 1/22 +Activ.filler +[0-9]+ +[0-9]+ +7.200 +1 +1  CHANGED, held layer" \
  " 5/22 +GatPoly.filler .* same$" \
  "FAIL \(held layers changed: Activ.filler \(1/22\)\)$"
check metal5_added "$work/metal5_added.gds" fail \
  " 67/0 +Metal5.drawing +[0-9]+ +[0-9]+ +[0-9.]+ +1 +0  CHANGED, held layer" \
  "FAIL \(held layers changed: Metal5.drawing \(67/0\)\)$"
check metal2_added "$work/metal2_added.gds" pass \
  " 10/0 +Metal2.drawing +[0-9]+ +[0-9]+ +[0-9.]+ +1 +0  changed" \
  "PASS \(1 of [0-9]+ layers changed, .*: Metal2.drawing \(10/0\)\)$"
check renamed "$work/renamed.gds" fail "FAIL \(top cell [^ ]+_renamed against "
check truncated "$work/truncated.gds" fail "new: cannot read "

# the new GDS itself
"$python" "$root/scripts/compare_gds.py" "$new" "$base" > "$work/new.log" 2>&1
status=$?
last=$(tail -1 "$work/new.log")
if { [ "$status" = 0 ] && [[ "$last" = "compare_gds: PASS ("* ]]; } \
    || { [ "$status" = 1 ] && [[ "$last" = "compare_gds: FAIL ("* ]]; }; then
  grep -E "changed|CHANGED|flattened" "$work/new.log" | grep -v -e " PASS (" -e " FAIL (" | sed 's/^compare_gds: /gds_compare: new: /'
  echo "gds_compare: new: exit $status, $last"
else
  echo "gds_compare: new: exit $status, last line '$last', the comparison reached no verdict (see $work/new.log)"
  failures=$((failures + 1))
fi
cases=$((cases + 1))

if [ "$failures" != 0 ]; then
  echo "gds_compare: FAIL ($failures of $cases cases)"
  exit 1
fi
echo "gds_compare: pass"
