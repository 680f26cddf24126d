#!/usr/bin/env python3
"""Writes a mutated copy of the decoder and a miter of it against the frozen one."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

# Submodules that stay in both copies: the two context formers, which hold no state.
KEEP = ["u_generic", "u_refine"]

ABORT_END = """        no_sink <= 1'b0;
      end else if (state == S_REJECT) begin"""

# decoded and at_y sit in gated register groups of their own; the mutations of
# release 1.3 go into an arm of their own after the group's load
DECODED_LOAD = """      decoded <= (state == S_INIT) ? 12'd0 : decoded + 12'd1;
    end
"""

# Each mutant of sdd_dict_ctrl: the text it changes, the registers that may
# differ, the submodules kept in both copies, outputs compared only under a
# condition, and the invariants of the mutated register.
MUTANTS = {
    "4": {
        "old": "          S_IDLE: begin\n            if (dec_start) begin",
        "new": "          S_IDLE: begin\n            no_sink <= 1'b0;\n            if (dec_start) begin",
        "exempt": [],
        "keep": KEEP,
        "output_when": {},
        "invariants": [
            "// no_sink is low whenever the decoder is idle, so clearing it there changes nothing",
            "check_assert u_idle_sink (.clk(clk), .ok(gold.state != 6'd0 || !gold.no_sink));",
            "// no_sink is set only for an aggregate of several instances, and only",
            "// the states of its text region follow",
            "check_assert u_sink_states (",
            "  .clk(clk),",
            "  .ok(!gold.no_sink || (gold.refagg && gold.instances != 20'd1",
            "      && ((gold.state >= 6'd12 && gold.state <= 6'd15) || gold.state == 6'd17",
            "          || (gold.state >= 6'd19 && gold.state <= 6'd33) || gold.state == 6'd38)))",
            ");",
        ],
    },
    "95": {
        "old": DECODED_LOAD,
        "new": DECODED_LOAD.replace("    end\n", "    end else if (abort_now) begin\n"
                                    "      decoded[4] <= !decoded[4];\n    end\n"),
        "exempt": ["decoded"],
        "keep": KEEP,
        # the store samples sym_entry only with sym_alloc (alloc_entry in sdd_store)
        "output_when": {"sym_entry": "gold_sym_alloc"},
        "invariants": [
            "// decoded may differ only before S_INIT has cleared it, and in S_REJECT",
            "// when the store refused the segment",
            "check_assert u_decoded (",
            "  .clk(clk),",
            "  .ok(gold.state <= 6'd2 || (gold.state == 6'd38 && !gold.begun)",
            "      || gold.decoded == mut.decoded)",
            ");",
        ],
    },
    # an observable change, which the miter must report
    "control": {
        "old": "              seg_begin <= 1'b1;",
        "new": "              seg_begin <= !dec_refagg;",
        "exempt": [],
        "keep": KEEP,
        "output_when": {},
        "invariants": [],
    },
}

def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    return [f for f in files if not f.endswith("thrush_sdd.sv")]


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"{what}: the text to mutate is not found exactly once")
    return text.replace(old, new)


def write_variant(name, out):
    """The decoder with the mutation, as module sdd_dict_ctrl_mNAME."""
    mutant = MUTANTS[name]
    with open(os.path.join(ROOT, "rtl/sdd_dict_ctrl.sv")) as handle:
        text = handle.read()
    text = replace_once(text, mutant["old"], mutant["new"], "sdd_dict_ctrl.sv")
    text = re.sub(r"^module sdd_dict_ctrl\b", "module sdd_dict_ctrl_m" + name, text, count=1,
                  flags=re.M)
    path = os.path.join(out, f"sdd_dict_ctrl_m{name}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return [os.path.basename(path)]


PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(\w+)", re.M)


def ports(path):
    """(direction, packed range, name) of a module's ports, from its header."""
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    header = text[:text.index(");")]
    return [(m.group(1), m.group(2).strip(), m.group(3)) for m in PORT.finditer(header)]


# submodules of the decoder that both copies share, as (instance, file)
SHARED = [("u_int", "rtl/sdd_int_decoder.sv"), ("u_mq", "rtl/sdd_mq_decoder.sv"),
          ("u_ctx", "rtl/sdd_ctx_state.sv"), ("u_rctx0", "rtl/sdd_sram_2p.sv"),
          ("u_rctx1", "rtl/sdd_sram_2p.sv"), ("u_ictx0", "rtl/sdd_sram_2p.sv"),
          ("u_ictx1", "rtl/sdd_sram_2p.sv"), ("u_rows", "rtl/sdd_row_buffer.sv"),
          ("u_generic", "rtl/sdd_ctx_generic.sv"), ("u_refine", "rtl/sdd_ctx_refine.sv")]


STATE_CELLS = ["$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
               "$dlatch", "$adlatch"]


def read_design(top):
    """The Yosys commands that read the RTL with the kit's stand-ins and flatten top."""
    files = " ".join(os.path.join(ROOT, f) for f in design_files())
    return (f"read_slang --ignore-assertions -D FORMAL_OPEN_GATE {HERE}/kit_macros.sv {HERE}/kit_logic.sv {files} "
            f"--top {top}; hierarchy -top {top}; proc; flatten; opt_clean")


def comb_inputs(path, out):
    """For each output of a module, the inputs with a path to it that passes no flop or latch."""
    module = os.path.splitext(os.path.basename(path))[0]
    outputs = [n for d, _, n in ports(path) if d == "output"]
    stop = ",".join(STATE_CELLS)
    script = read_design(module)
    for name in outputs:
        listing = os.path.join(out, f"{module}.{name}.comb.txt")
        script += f"; tee -q -o {listing} select -list o:{name} %ci*:-{stop} i:* %i"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    cones = {}
    for name in outputs:
        with open(os.path.join(out, f"{module}.{name}.comb.txt")) as handle:
            cones[name] = [line.strip().split("/", 1)[1] for line in handle if "/" in line]
    return cones


def list_registers(out, shared):
    """Names of the frozen decoder's flops, latches and memory words outside the shared parts."""
    netlist = os.path.join(out, "dict.json")
    script = read_design("sdd_dict_ctrl") + f"; write_json {netlist}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(netlist) as handle:
        module = json.load(handle)["modules"]["sdd_dict_ctrl"]

    def inside(name):
        return any(name.startswith(instance + ".") for instance in shared)

    state_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in STATE_CELLS:
            state_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))

    names = {}
    for name, net in module["netnames"].items():
        bits = tuple(net["bits"])
        if name.startswith("$") or not bits or not all(b in state_bits for b in bits):
            continue
        if bits not in names or len(name) < len(names[bits]):
            names[bits] = name
    registers = sorted(n for n in names.values() if not inside(n))
    owned = set(b for bits, n in names.items() if not inside(n) for b in bits)
    foreign = set(b for bits, n in names.items() if inside(n) for b in bits)
    missing = state_bits - owned - foreign

    words = []
    for memory, info in module.get("memories", {}).items():
        if memory.startswith("$") or inside(memory):
            continue
        offset = int(info.get("start_offset", 0))
        for word in range(offset, offset + int(info["size"])):
            words.append(f"{memory}[{word}]")
    return registers, words, len(missing)


def miter_head(generator, name, variant):
    """The miter's ports, both copies of the decoder on the same inputs, and reset."""
    top = ports("rtl/sdd_dict_ctrl.sv")
    lines = [f"// Generated by tests/formal/{generator}: frozen decoder against mutant {name}",
             "module dict_miter ("]
    inputs = [p for p in top if p[0] == "input"]
    outputs = [p for p in top if p[0] == "output"]
    lines.append(",\n".join(f"  input logic {r} {n}".replace("  ", " ").replace("input", "  input", 1)
                              for _, r, n in inputs))
    lines.append(");\n")
    for _, r, n in outputs:
        lines.append(f"  logic {r} gold_{n};")
        lines.append(f"  logic {r} mut_{n};")
    for copy, module in (("gold", "sdd_dict_ctrl"), ("mut", variant)):
        connections = [f".{n}({n})" for _, _, n in inputs] + [f".{n}({copy}_{n})" for _, _, n in outputs]
        lines.append(f"\n  {module} {copy} (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("\n  // reset in the first state")
    lines.append("  check_initial u_reset (.clk(clk), .ok(!rst_n));")
    return lines, outputs


def write_harness(name, out, registers, words):
    mutant = MUTANTS[name]
    exempt = mutant["exempt"]
    shared = [(i, f) for i, f in SHARED if i not in mutant["keep"]]
    lines, outputs = miter_head("miter.py", name, "sdd_dict_ctrl_m" + name)
    lines.append("\n  // outputs")
    for _, _, n in outputs:
        condition = mutant["output_when"].get(n)
        same = f"gold_{n} == mut_{n}"
        if condition:
            same = f"!({condition}) || {same}"
        lines.append(f"  check_assert u_out_{n} (.clk(clk), .ok({same}));")
    lines.append("\n  // Shared submodules: cut out of both copies, with free outputs that are")
    lines.append("  // the same in both for as long as the inputs have been the same. In the")
    lines.append("  // present cycle an output needs only the inputs of its own combinational")
    lines.append("  // cone, so that paths between shared submodules do not form a loop.")
    for instance, path in shared:
        ins = [n for d, _, n in ports(path) if d == "input"]
        same_in = " && ".join(f"gold.{instance}.{n} == mut.{instance}.{n}" for n in ins)
        lines.append(f"  logic history_{instance} = 1'b1;")
        lines.append(f"  logic inputs_{instance};")
        lines.append(f"  assign inputs_{instance} = {same_in};")
        lines.append(f"  always_ff @(posedge clk) history_{instance} <= history_{instance} && inputs_{instance};")
        lines.append(f"  check_assert u_inputs_{instance} (.clk(clk), .ok(history_{instance} && inputs_{instance}));")
        for name, cone in comb_inputs(path, out).items():
            same_cone = " && ".join(f"gold.{instance}.{n} == mut.{instance}.{n}" for n in cone) or "1'b1"
            lines.append(f"  check_assume u_{instance}_{name} (\n    .clk(clk),\n"
                         f"    .ok(!(history_{instance} && {same_cone})\n"
                         f"        || gold.{instance}.{name} == mut.{instance}.{name})\n  );")
    lines.append("\n  // registers and memory words outside the shared submodules")
    count = 0
    for register in registers + words:
        if register in exempt:
            lines.append(f"  // {register}: the same after reset only, see the mutant's own invariant below")
            lines.append(f"  check_initial u_start_{count} (.clk(clk), .ok(gold.{register} == mut.{register}));")
            count += 1
            continue
        lines.append(f"  check_equal u_same_{count} (.clk(clk), .same(gold.{register} == mut.{register}));")
        count += 1
    lines.append("\n  // decoder states that are never entered, and a clean start of each segment")
    lines.append("  check_assert u_state_known (.clk(clk), .ok(gold.state != 6'd6 && gold.state != 6'd16 "
                 "&& gold.state <= 6'd38));")
    lines.append("  check_assert u_idle_clean (.clk(clk), .ok(gold.state > 6'd1 || (!gold.begun && !gold.integer_wait)));")
    lines.append("\n  // the mutant's own invariant")
    for text in mutant["invariants"]:
        lines.append("  " + text)
    lines.append("\nendmodule")
    with open(os.path.join(out, "dict_miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    cuts = []
    for instance, path in shared:
        for copy in ("gold", "mut"):
            keep = " ".join(f"w:{copy}.{instance}.{n} %d" for d, _, n in ports(path) if d == "input")
            cuts.append(f"cutpoint w:{copy}.{instance}.* {keep}")
    return count, cuts


def write_sby(path, top, depth, harness, script):
    """harness: absolute paths of the files read after the RTL, in order"""
    files = design_files()
    reads = " ".join(os.path.basename(f) for f in files + harness)
    text = f"""[options]
mode prove
depth {depth}
multiclock off

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions -D FORMAL_OPEN_GATE kit_macros.sv kit_logic.sv check_stubs.sv {reads} --top {top}
read_verilog -formal -overwrite checks.v
hierarchy -top {top}
{script}
prep -top {top}

[files]
{HERE}/kit_macros.sv
{HERE}/kit_logic.sv
{HERE}/check_stubs.sv
{HERE}/checks.v
""" + "\n".join([os.path.join(ROOT, f) for f in files] + harness) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    variant = write_variant(args.mutant, out)
    shared = [i for i, _ in SHARED if i not in MUTANTS[args.mutant]["keep"]]
    registers, words, missing = list_registers(out, shared)
    if missing:
        sys.exit(f"{missing} state bits of the decoder have no register name")
    count, cuts = write_harness(args.mutant, out, registers, words)
    harness = [os.path.join(out, v) for v in variant] + [os.path.join(out, "dict_miter.sv")]
    path = write_sby(os.path.join(out, f"mutant_{args.mutant}.sby"), "dict_miter", args.depth,
                     harness, "\n".join(cuts + ["cutpoint -blackbox"]))
    print(f"mutant {args.mutant}: {count} registers and memory words compared; {path}")


if __name__ == "__main__":
    main()
