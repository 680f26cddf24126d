#!/bin/sh
# The abort bench on a decoder whose idle gate can stop with word reads on their way, which must fail: drop_reads.sh BUILD_DIR
set -e
build=${1:?build folder}
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
mkdir -p "$build/rtl"
cp "$root"/rtl/*.sv "$build/rtl/"

# rb_idle and word_rd_rvalid both leave the enable, because either one alone keeps the clock
# running until the last read has returned
python3 - "$root/rtl/sdd_dict_ctrl.sv" "$build/rtl/sdd_dict_ctrl.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
for old, new in (("mq_idle && ctx_quiet && rb_idle && !word_returned", "mq_idle && ctx_quiet && !word_returned"),
                 ("(word_rd_valid && word_rd_ready) || word_rd_rvalid;", "(word_rd_valid && word_rd_ready);")):
    if text.count(old) != 1:
        sys.exit(f"drop_reads.sh: '{old}' is not in sdd_dict_ctrl.sv exactly once")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
PY

status=0
"$here/run.sh" "$build/bench" "$build/rtl" > "$build/bench.log" 2>&1 || status=$?
cat "$build/bench.log"
if [ "$status" -eq 0 ]; then
  echo "the abort bench passes on a decoder that stops with word reads on their way"
  exit 1
fi
if ! grep -q "^[0-9]* passed, [1-9][0-9]* failed$" "$build/bench.log"; then
  echo "the abort bench did not run to its end"
  exit 1
fi
echo "the abort bench fails on a decoder that stops with word reads on their way, as it must"
