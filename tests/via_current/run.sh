#!/bin/bash
# The via and wire current check on a final DEF and on a copy of it with one pad strap landing cut
# into a one-row sliver beside the rest of its array. The copy must fail with the sliver over the
# allowed limit. The final DEF itself ends as the check says (its own target judges the layout);
# read through the same copied run folder it must give exactly the lines of the direct run.
# usage: tests/via_current/run.sh DEF IR_DIR WORK_DIR CHECK_ARGS...
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
if [ $# -lt 3 ]; then
  echo "via_current: usage: $0 DEF IR_DIR WORK_DIR CHECK_ARGS..."
  exit 1
fi
good=$(realpath "$1")
ir=$(realpath "$2")
work=$(mkdir -p "$3" && cd "$3" && pwd)
shift 3
report=$(dirname "$ir")/report.json
failures=0

# The check reads only an analysis that was run on the DEF it is given, so each DEF gets a run
# folder with the analysis's report and currents and the DEF as the run's copy of the layout.
run_folder() {
  local name=$1 def=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/layout"
  cp "$report" "$work/$name/report.json"
  ln -s "$ir" "$work/$name/ir"
  ln -s "$def" "$work/$name/layout/final.def"
}

# check NAME DEF IR: the check's exit status goes to NAME.status
check() {
  "$python" "$root/scripts/check_via_current.py" --def "$2" --ir "$3" "${@:4}" > "$work/$1.log" 2>&1
  echo $? > "$work/$1.status"
}

# lines of a log without the paths of its inputs
judged() {
  grep -v -e "metal shapes of" -e "currents of" -e "\.current\.csv:" "$1"
}

if [ ! -f "$report" ]; then
  echo "via_current: no report.json beside $ir"
  exit 1
fi
if ! "$python" "$here/make_bad.py" "$good" "$work/sliver.def" > "$work/make_bad.log" 2>&1; then
  cat "$work/make_bad.log"
  echo "via_current: cannot make the bad copy of $good"
  exit 1
fi
cat "$work/make_bad.log"
sliver=$(sed -n 's/.* cut into \(\S*\) at \(([^)]*)\).*/\1 \2/p' "$work/make_bad.log")
sliver_via=${sliver%% *}
sliver_at=${sliver#* }

# final DEF, directly and through a copied run folder
check good "$good" "$ir" "$@"
run_folder good_run "$good"
check good_run "$good" "$work/good_run/ir" "$@"
status=$(cat "$work/good.status")
last=$(tail -1 "$work/good.log")
if { [ "$status" = 0 ] && [ "$last" = "check_via_current: PASS" ]; } \
    || { [ "$status" = 1 ] && [[ "$last" = "check_via_current: FAIL, "* ]]; }; then
  echo "via_current: good: exit $status, $last"
  grep "^check_via_current: worst" "$work/good.log" | sed 's/^/via_current: good: /'
else
  echo "via_current: good: exit $status, last line '$last', the check reached no verdict (see $work/good.log)"
  failures=$((failures + 1))
fi
if diff <(judged "$work/good.log") <(judged "$work/good_run.log") > "$work/good_run.diff"; then
  echo "via_current: good: the copied run folder gives the same lines"
else
  echo "via_current: good: the copied run folder changes the lines (see $work/good_run.diff)"
  failures=$((failures + 1))
fi

# copy with the sliver
run_folder sliver_run "$work/sliver.def"
check sliver "$work/sliver.def" "$work/sliver_run/ir" "$@"
status=$(cat "$work/sliver.status")
last=$(tail -1 "$work/sliver.log")
over=$(grep -c "^check_via_current: TopVia2 over .* $sliver_at $sliver_via, " "$work/sliver.log")
if [ "$status" = 1 ] && [[ "$last" = "check_via_current: FAIL, "* ]] && [ "$over" = 1 ]; then
  grep "^check_via_current: TopVia2 over .* $sliver_at $sliver_via, " "$work/sliver.log" | sed 's/^/via_current: sliver: /'
  echo "via_current: sliver: fails as expected, $last"
else
  echo "via_current: sliver: exit $status, last line '$last', $over over-limit lines for $sliver_via at" \
    "$sliver_at, expected a failure with one (see $work/sliver.log)"
  failures=$((failures + 1))
fi

if [ "$failures" != 0 ]; then
  echo "via_current: FAIL ($failures of 3 cases)"
  exit 1
fi
echo "via_current: pass"
