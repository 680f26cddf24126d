#!/bin/bash
# The bond pad check on a final GDS, which must pass, and on copies of it with one bond pad removed,
# moved 20 um outward, 20 um sideways or 1 um into its pad cell, or with Activ and TopVia2 of the top
# cell under its opening. Each copy must fail with its own messages.
# usage: tests/bond_pads/run.sh [GDS] [WORK_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
good=${1:-$root/build/pnr/final.gds}
work=$(mkdir -p "${2:-$root/build/bond_pads}" && cd "${2:-$root/build/bond_pads}" && pwd)
failures=0

# check NAME GDS [PATTERN...]: with no pattern the check must pass; otherwise it must exit 1 with
# FAIL on its last line and exactly one miss matching each pattern
check() {
  local name=$1 gds=$2 log=$work/$1.log result last pattern count ok=1
  shift 2
  "$python" "$root/scripts/check_bond_pads.py" "$gds" > "$log" 2>&1
  result=$?
  last=$(tail -1 "$log")
  if [ $# = 0 ]; then
    if [ "$result" = 0 ] && [ "$last" = "check_bond_pads: pass" ]; then
      echo "bond_pads: $name: passes as expected"
    else
      echo "bond_pads: $name: exit $result, last line '$last', expected a pass (see $log)"
      failures=$((failures + 1))
    fi
    return
  fi
  if [ "$result" != 1 ] || [[ "$last" != "check_bond_pads: FAIL ("* ]]; then
    echo "bond_pads: $name: exit $result, last line '$last', expected a failure (see $log)"
    ok=0
  fi
  for pattern in "$@"; do
    count=$(grep -c "^check_bond_pads: MISS .*$pattern" "$log")
    if [ "$count" = 1 ]; then
      echo "bond_pads: $name: $(grep "^check_bond_pads: MISS .*$pattern" "$log")"
    else
      echo "bond_pads: $name: $count misses matching '$pattern', expected 1 (see $log)"
      ok=0
    fi
  done
  if [ "$ok" = 1 ]; then
    echo "bond_pads: $name: fails as expected, $last"
  else
    failures=$((failures + 1))
  fi
}

if ! "$python" "$here/make_bad.py" "$good" "$work"; then
  echo "bond_pads: cannot make the bad copies of $good"
  exit 1
fi

check good "$good"
check missing "$work/missing.gds" "no bond pad joined to its bond pin"
check outward "$work/outward.gds" "no bond pad joined to its bond pin" "belongs to no pad cell"
check sideways "$work/sideways.gds" "off the centre of its bond pin"
check inward "$work/inward.gds" "Pad.d1R: .* nearer than the" "Pad.fR: .* TopMetal2 exit 2.000 um, shorter than"
check foreign "$work/foreign.gds" "Pad.d1R: .* Activ of no I/O cell" "Pad.kR: .* from other cells than"

if [ "$failures" != 0 ]; then
  echo "bond_pads: FAIL ($failures of 6 cases)"
  exit 1
fi
echo "bond_pads: pass"
