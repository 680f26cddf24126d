#!/bin/bash
# The hold-arm check on the sign-off configuration, which must pass, and on bad copies, each of
# which must fail with its own message.
# usage: tests/coverage_hold_arms/run.sh [WORK_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
work=$(mkdir -p "${1:-$root/build/coverage_hold_arms}" && cd "${1:-$root/build/coverage_hold_arms}" && pwd)
config=$root/signoff/thrush_sdd.toml
failures=0
cases=0

# check NAME CONFIG DESIGN [PATTERN]: with no pattern the check must pass; otherwise it must exit 1
# with FAIL on its last line and a message matching the pattern
check() {
  local name=$1 log=$work/$1.log result last
  cases=$((cases + 1))
  "$python" "$root/scripts/coverage_hold_arms.py" --check "$2" "$3" > "$log" 2>&1 < /dev/null
  result=$?
  last=$(tail -1 "$log")
  if [ $# = 3 ]; then
    if [ "$result" = 0 ] && [[ "$last" = "coverage_hold_arms: pass, "* ]]; then
      echo "coverage_hold_arms: $name: passes as expected ($last)"
    else
      echo "coverage_hold_arms: $name: exit $result, last line '$last', expected a pass (see $log)"
      failures=$((failures + 1))
    fi
    return
  fi
  if [ "$result" = 1 ] && [[ "$last" = "coverage_hold_arms: FAIL: "* ]] && grep -q -- "$4" "$log"; then
    echo "coverage_hold_arms: $name: $(grep -m1 -- "$4" "$log")"
    echo "coverage_hold_arms: $name: fails as expected"
  else
    echo "coverage_hold_arms: $name: exit $result, last line '$last', expected a failure with '$4' (see $log)"
    failures=$((failures + 1))
  fi
}

# edit SOURCE TARGET PATTERN REPLACEMENT: a copy with the first match of PATTERN replaced
edit() {
  "$python" - "$@" <<'EOF' || exit 1
import re, sys
source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
edited = re.sub(pattern, replacement, text, count=1)
if edited == text:
    sys.exit(f"coverage_hold_arms: '{pattern}' is not in {source}")
open(target, "w").write(edited)
EOF
}

check good "$config" "$root/design.json"

# a text that also matches the segment state machine's arms
edit "$config" "$work/shared.toml" '(module = "sdd_parser"\ntext = \[)' '\1"if (seg_take) begin", '
check shared_text "$work/shared.toml" "$root/design.json" "'if (seg_take) begin' matches [0-9]* lines ("

# a text that matches no line
edit "$config" "$work/absent.toml" '(module = "sdd_parser"\ntext = \[)' '\1"if (no_such_load) begin", '
check absent_text "$work/absent.toml" "$root/design.json" "'if (no_such_load) begin' matches 0 lines"

# a hold arm without its entry
edit "$config" "$work/missing.toml" '"if \(at_load\) begin", ' ''
check missing_arm "$work/missing.toml" "$root/design.json" "the hold arm 'if (at_load) begin' has no entry"

# RTL in which an excluded arm's text comes back on another line
rm -rf "$work/design" && mkdir -p "$work/design/rtl"
cp "$root/design.json" "$work/design/" && cp "$root"/rtl/*.sv "$work/design/rtl/"
edit "$root/rtl/sdd_parser.sv" "$work/design/rtl/sdd_parser.sv" '\n(\s*endmodule)' \
  '\n  always_comb begin\n    if (at_load) begin\n    end\n  end\n\1'
check repeated_line "$config" "$work/design/design.json" "'if (at_load) begin' matches [0-9]* lines ("

if [ "$failures" != 0 ]; then
  echo "coverage_hold_arms: FAIL ($failures of $cases cases)"
  exit 1
fi
echo "coverage_hold_arms: pass ($cases cases)"
