#!/usr/bin/env python3
"""Coverage exclusions for the hold arms of clock-gated register groups, printed as TOML.

A register group behind a u_cg_ gate keeps its load condition as the first `if` of its
always_ff, and the gate's enable is that same condition. Its clock therefore runs only when
the condition holds, or while scan_en opens every gate, so the implicit else of that `if`
cannot run in a functional simulation. This script reads the sign-off's uncovered.txt and
the RTL, and prints one [[coverage.exclude]] entry for each module with such arms, naming
each arm's line text. An uncovered point that is not exactly such an arm is not excluded.
usage: coverage_hold_arms.py UNCOVERED_TXT [RTL_ROOT]
"""
import collections
import re
import sys


def gates(lines):
    text = "\n".join(lines)
    found = {}
    for match in re.finditer(r"sdd_clock_gate\s+(\w+)\s*\(", text):
        depth, end = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        args = text[match.end():end - 1]
        clock = re.search(r"\.gclk\(([\w\[\]]+)\)", args)
        enable = re.search(r"\.enable\((.*)\)\s*,\s*\.scan_en", args, re.S)
        if not clock or not enable:
            sys.exit(f"coverage_hold_arms: cannot read the gate {match.group(1)}")
        found[clock.group(1)] = (match.group(1), " ".join(enable.group(1).split()))
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[-1])
    root = sys.argv[2] if len(sys.argv) == 3 else "."
    sources = {}
    arms = collections.defaultdict(list)
    for number, line in enumerate(open(sys.argv[1]), 1):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"coverage_hold_arms: line {number} of {sys.argv[1]} is not location, module, kind, text")
        location, module, kind, text = fields
        path, row = location.rsplit(":", 1)
        if path not in sources:
            lines = open(f"{root}/{path}").read().split("\n")
            sources[path] = (lines, gates(lines))
        lines, found = sources[path]
        header = next((lines[k] for k in range(int(row) - 1, -1, -1) if "always_ff" in lines[k]), "")
        clock = re.search(r"posedge (\w+)", header)
        condition = re.fullmatch(r"\s*if \((.*)\) begin\s*", text)
        if kind != "else" or not clock or not condition or clock.group(1) not in found:
            continue
        gate, enable = found[clock.group(1)]
        if gate != "u_idle_gate" and " ".join(condition.group(1).split()) == enable:
            arms[module].append(text.strip())
    for module in sorted(arms):
        print("[[coverage.exclude]]")
        print(f'module = "{module}"')
        print("text = [" + ", ".join(f'"{text}"' for text in sorted(set(arms[module]))) + "]")
        print('reason = "hold arm of a register group whose clock gate opens only on that same load condition, '
              'or with scan_en, which functional runs hold at 0"')
        print()


if __name__ == "__main__":
    main()
