#!/bin/sh
# Clock-gating check on a good netlist and on edited bad ones: run.sh BUILD_DIR [NETLIST]
set -u
build=${1:?build folder}
real=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../..
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
LIBERTY=${LIBERTY:-"$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"}
rm -rf "$build" && mkdir -p "$build"
passed=0
failed=0

# case NAME EXPECT NETLIST [CHECK OPTIONS]: EXPECT is pass or fail
case_run() {
  name=$1 expect=$2 netlist=$3
  shift 3
  # shellcheck disable=SC2086
  if "${PYTHON:-python3}" "$root/scripts/check_clock_gating.py" "$netlist" --liberty $LIBERTY --design "$root/design.json" "$@" \
      > "$build/$name.txt" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$expect" ] && grep -q "^CLOCK GATING" "$build/$name.txt"; then
    printf 'pass %s: check said %s; %s\n' "$name" "$got" "$(grep -m1 '^FAIL\|^error' "$build/$name.txt" || echo 'no finding')"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $expect, check said $got"
    tail -5 "$build/$name.txt"
    failed=$((failed + 1))
  fi
}

# edit NAME SOURCE [EDIT OPTIONS]: writes $build/NAME.v
edit() {
  name=$1 source=$2
  shift 2
  "${PYTHON:-python3}" "$here/edit_netlist.py" "$source" "$build/$name.v" "$@" > "$build/$name.edit.log" 2>&1 \
    || { cat "$build/$name.edit.log"; failed=$((failed + 1)); }
}

# hand-written netlist
good=$here/good.v
gate=u_core.u_dict.u_idle_gate.u_gate
case_run good pass "$good"
case_run good_expect_none fail "$good" --expect-none

edit out_port "$good" --connect u_core.u_store.u_out_port.out_valid CLK $gate
edit out_port_sync "$good" --connect u_core.u_store.u_out_port.u_ready_sync CLK $gate
edit input_sync "$good" --connect 'u_core.u_in_port.g_read_sync[0].u_sync' CLK $gate
edit reset_sync "$good" --connect u_core.u_rst_clk CLK $gate
edit mbist_nested "$good" --connect u_core.u_mbist CLK u_core.u_dict.u_cg_width.u_gate
edit bank_wrapper "$good" --connect u_core.u_store.u_bank3.dout CLK $gate
edit context_wrapper "$good" --connect u_core.u_dict.u_rctx0.bist_en_q CLK $gate
edit macro_clk "$good" --connect u_core.u_store.u_bank3.g_w64.u_mem A_CLK $gate
edit macro_bist_clk "$good" --connect u_core.u_dict.u_rctx0.u_mem B_BIST_CLK $gate
edit logic_load "$good" --connect _1000_ A $gate
edit gate_open "$good" --disconnect $gate GCLK
edit unparsed "$good" --append "  assign q[0] = d[0] & d[1];"
edit unknown_cell "$good" --append "  sg13g2_unknown_1 u_extra (.A(unit_clk));"
edit no_idle_gate "$good" --rename $gate u_core.u_dict.u_sleep.u_gate
edit mbist_names "$good" --rename 'u_core.u_mbist.state[0]$_DFF_PN0_' 'u_core.u_bist.state[0]$_DFF_PN0_'
for name in out_port out_port_sync input_sync reset_sync mbist_nested bank_wrapper context_wrapper \
    macro_clk macro_bist_clk logic_load gate_open unparsed unknown_cell no_idle_gate mbist_names; do
  case_run "$name" fail "$build/$name.v"
done
case_run no_idle_gate_expected pass "$build/no_idle_gate.v" --expect-none

# A real netlist: its own idle gate, or else its first decoder gate renamed to one
if [ -n "$real" ]; then
  own=$(grep -m1 -o 'sg13g2_slgcp_1 \\u_core\.[^ ]*u_idle_gate[^ ]*' "$real" | sed 's/^sg13g2_slgcp_1 \\//')
  if [ -n "$own" ]; then
    real_gate=$own
    cp "$real" "$build/real_good.v"
  else
    old=$(grep -m1 -o 'sg13g2_slgcp_1 \\u_core\.u_dict\.[^ ]*' "$real" | sed 's/^sg13g2_slgcp_1 \\//')
    real_gate=u_core.u_dict.u_idle_gate.u_gate
    edit real_good "$real" --rename "$old" $real_gate
    echo "real netlist: $old renamed $real_gate"
  fi
  case_run real_good pass "$build/real_good.v"
  edit real_out_port "$build/real_good.v" --connect u_core.u_store.u_out_port. CLK "$real_gate"
  edit real_mbist "$build/real_good.v" --connect u_core.u_mbist. CLK "$real_gate"
  edit real_macro "$build/real_good.v" --connect u_core.u_dict.u_ictx1.u_mem A_BIST_CLK "$real_gate"
  for name in real_out_port real_mbist real_macro; do
    case_run "$name" fail "$build/$name.v"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
