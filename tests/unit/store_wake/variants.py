#!/usr/bin/env python3
"""Writes the blitter copies of the wake-up bench into a build folder: one with every clock
gate open, and one for each term of the idle gate's enable with that term left out."""
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[3]
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
source = (root / "rtl" / "sdd_blitter.sv").read_text()

# Terms of the enable, and whether leaving the term out must show at the blitter's outputs.
# The others never change the blitter's state while every other term is low: a pixel needs an
# active symbol or the PIXELS state, a grant or a returning read needs a request state, a
# stopped blitter already holds what quiesce and cancel would set, and the reset acts without
# a clock.
TERMS = {
    "state": ("(state != IDLE)", True),
    "symbol_active": ("symbol_active", False),
    "bit_position": ("(bit_position != '0)", True),
    "write_valid": ("write_valid", False),
    "write_issued": ("write_issued", False),
    "step_valid": ("(step_valid != '0)", False),
    "scratch_enable": ("scratch_enable", False),
    "scratch_write": ("scratch_write", True),
    "sink_start": ("sink_start", True),
    "px_valid": ("px_valid", False),
    "agg_begin": ("agg_begin", True),
    "blit_sym_valid": ("blit_sym_valid", True),
    "blit_px_valid": ("blit_px_valid", True),
    "copy_out_valid": ("copy_out_valid", True),
    "index_grant": ("index_grant", False),
    "index_valid": ("index_valid", False),
    "read_grant": ("read_grant", False),
    "write_grant": ("write_grant", False),
    "quiesce": ("quiesce", False),
    "cancel": ("cancel", False),
    "reset": ("~rst_n", False),
}

start = source.index("  assign unit_busy =")
end = source.index("    .gclk(unit_clk)")
enable = source[start:end]


def expression(head, tail):
    first = enable.index(head) + len(head)
    return enable[first:enable.index(tail, first)]


def drop(text, term):
    name = re.escape(term)
    pattern = re.compile(r"(?<![\w~])" + name + r"(?!\w) \|[ \n]*|[ \n]*\| " + name + r"(?=[;)])")
    result, count = pattern.subn("", text, count=1)
    if count != 1:
        sys.exit(f"variants.py: term {term} not found once in the enable")
    return result


# Every term of the enable must be listed, and every listed term found.
terms = expression("assign unit_busy =", ";") + "|" + expression("assign unit_wake =", ";") + "|" + \
    expression(".enable(", "),\n")
terms = {part.strip() for part in terms.split("|")} - {"unit_busy", "unit_wake"}
listed = {term for term, _ in TERMS.values()}
if terms != listed:
    sys.exit(f"variants.py: enable terms {sorted(terms ^ listed)} differ from the list")

open_copy = source.replace("module sdd_blitter (", "module sdd_blitter_open (")
open_copy = re.sub(r"\bsdd_clock_gate\b", "sdd_clock_gate_open", open_copy)
(out / "sdd_blitter_open.sv").write_text(open_copy)

instances = []
expect = []
for index, (name, (term, caught)) in enumerate(TERMS.items()):
    copy = source[:start] + drop(enable, term) + source[end:]
    copy = copy.replace("module sdd_blitter (", f"module sdd_blitter_drop_{name} (")
    (out / f"sdd_blitter_drop_{name}.sv").write_text(copy)
    instances.append(f"  `BLITTER(sdd_blitter_drop_{name}, u_drop_{name}, variant_out[{index}])")
    expect.append(f"    variant_name[{index}] = \"{name}\"; variant_caught[{index}] = 1'b{int(caught)};")

(out / "variants.svh").write_text(
    f"localparam int VARIANTS = {len(TERMS)};\n"
    "blitter_out_t variant_out [VARIANTS];\n"
    "string        variant_name [VARIANTS];\n"
    "bit           variant_caught [VARIANTS];\n"
    + "\n".join(instances) + "\n"
    "initial begin\n" + "\n".join(expect) + "\n  end\n")
(out / "files.txt").write_text("\n".join(str(out / f"sdd_blitter_drop_{name}.sv") for name in TERMS) + "\n")
