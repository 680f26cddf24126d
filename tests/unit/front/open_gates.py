#!/usr/bin/env python3
"""Copies of the front-end RTL with every u_cg_ gate enable tied to 1, or with one enable narrowed.

usage: open_gates.py OUT FILE... [--narrow GATE OLD NEW]

Each FILE is copied to OUT with the enable of every u_cg_ instance replaced by 1'b1. With
--narrow, the copies keep their enables instead, except that in the enable of GATE the text OLD
(found exactly once) becomes NEW. A file without a u_cg_ gate, or a gate whose enable cannot be
found, is an error.
"""
import argparse
import os
import re
import sys

GATE = re.compile(r"(sdd_clock_gate\s+(u_cg_\w+)\s*\((?:(?!\);).)*?\.enable\()(?P<enable>[^()]*(?:\([^()]*\)[^()]*)*)(\))",
                  re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--narrow", nargs=3, metavar=("GATE", "OLD", "NEW"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    narrowed = 0
    for path in args.files:
        text = open(path).read()
        declared = len(re.findall(r"sdd_clock_gate\s+u_cg_\w+\s*\(", text))
        if declared == 0:
            sys.exit(f"open_gates: {path} has no u_cg_ gate")
        found = 0

        def replace(match):
            nonlocal found, narrowed
            found += 1
            enable = match.group("enable")
            if args.narrow is None:
                enable = "1'b1"
            elif match.group(2) == args.narrow[0]:
                if enable.count(args.narrow[1]) != 1:
                    sys.exit(f"open_gates: '{args.narrow[1]}' is not in the enable of {args.narrow[0]} exactly once")
                enable = enable.replace(args.narrow[1], args.narrow[2])
                narrowed += 1
            return match.group(1) + enable + match.group(4)

        text = GATE.sub(replace, text)
        if found != declared:
            sys.exit(f"open_gates: {path}: {declared} u_cg_ gates, {found} enables found")
        open(os.path.join(args.out, os.path.basename(path)), "w").write(text)
        print(f"open_gates: {os.path.basename(path)}: {found} gates")
    if args.narrow is not None and narrowed != 1:
        sys.exit(f"open_gates: gate {args.narrow[0]} found {narrowed} times")


if __name__ == "__main__":
    main()
