#!/bin/bash
# The spare check on a DEF with spare clusters, which must pass, and on bad copies of it (one spare
# gate removed, a spare gate input on a functional net, a spare flop clock on a tie and another on a
# data net, a revision bit taken from the other tie of its pair), each of which must fail with
# exactly its own misses. With --changes the DEF is the layout after that change list, and two more
# copies have a listed spare's tied pins back on its ties and an unlisted spare's input on a
# functional net.
# usage: tests/spares/run.sh DEF WORK_DIR --tech-lef LEF --cell-lefs LEF... [--changes LIST]
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 DEF WORK_DIR --tech-lef LEF --cell-lefs LEF..."
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
source_def=$1
work=$(mkdir -p "$2" && cd "$2" && pwd)
shift 2
check_options=("$@")
wrong_cases=0
copies=0

# the change list, if the check is given one
changes=()
expected_copies=5
for ((index = 0; index < ${#check_options[@]}; index++)); do
  if [ "${check_options[index]}" = "--changes" ]; then
    changes=("${check_options[index + 1]:-}")
    expected_copies=7
  fi
done
if [ ${#changes[@]} = 1 ] && [ ! -f "${changes[0]}" ]; then
  echo "spares: no change list at '${changes[0]}'"
  exit 1
fi

# run_check NAME DEF: the check's exit status, with its output in WORK/NAME.log
run_check() {
  "$python" "$root/scripts/check_spares.py" "$2" "${check_options[@]}" > "$work/$1.log" 2>&1 < /dev/null
}

if ! "$python" "$here/make_bad.py" "$source_def" "$work" "${changes[@]}"; then
  echo "spares: cannot make the bad copies of $source_def"
  exit 1
fi

run_check good "$source_def"
status=$?
verdict=$(tail -1 "$work/good.log")
if [ "$status" = 0 ] && [ "$verdict" = "check_spares: pass" ]; then
  echo "spares: good: passes as expected"
else
  echo "spares: good: exit $status, '$verdict', a pass expected (see $work/good.log)"
  wrong_cases=$((wrong_cases + 1))
fi

# Each line of cases.txt names a copy, its number of misses and a text that exactly one miss holds.
while IFS=$'\t' read -r -a fields; do
  name=${fields[0]}
  expected=${fields[1]}
  copies=$((copies + 1))
  run_check "$name" "$work/$name.def"
  status=$?
  verdict=$(tail -1 "$work/$name.log")
  grep "^check_spares: FAIL: " "$work/$name.log" | grep -vE "^check_spares: FAIL: [0-9]+ misses" > "$work/$name.misses"
  problems=""
  if [ "$status" != 1 ] || [ "$verdict" != "check_spares: FAIL: $expected misses" ]; then
    problems="exit $status, '$verdict'"
  fi
  for text in "${fields[@]:2}"; do
    found=$(grep -cF -- "$text" "$work/$name.misses")
    if [ "$found" != 1 ]; then
      problems="$problems; $found misses hold '$text'"
    fi
  done
  if [ -n "$problems" ]; then
    echo "spares: $name: ${problems#; }, $expected misses expected (see $work/$name.log)"
    wrong_cases=$((wrong_cases + 1))
    continue
  fi
  while read -r line; do
    echo "spares: $name: $line"
  done < "$work/$name.misses"
  echo "spares: $name: fails as expected"
done < "$work/cases.txt"

if [ "$copies" != "$expected_copies" ]; then
  echo "spares: FAIL ($copies bad copies listed, $expected_copies expected)"
  exit 1
fi
if [ "$wrong_cases" != 0 ]; then
  echo "spares: FAIL ($wrong_cases of $((copies + 1)) cases)"
  exit 1
fi
echo "spares: pass"
