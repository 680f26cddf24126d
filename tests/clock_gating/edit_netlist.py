#!/usr/bin/env python3
"""Edited copies of a flat netlist for the clock-gating check's own test."""

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, prefix, pin=None):
    """Start, end and name of the first instance whose name starts with prefix and that has pin."""
    pattern = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+\\?(" + re.escape(prefix) + r"\S*)\s*\(", re.M)
    for match in pattern.finditer(text):
        end = text.index(";", match.end())
        if pin is None or re.search(r"\." + re.escape(pin) + r"\s*\(", text[match.start():end]):
            return match.start(), end + 1, match.group(1)
    sys.exit(f"edit_netlist: no instance named {prefix}... with a pin {pin}")


def pin_net(statement, pin):
    match = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"edit_netlist: no pin {pin} in {statement[:80]}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--rename", nargs=2, metavar=("OLD", "NEW"), help="rename the instance OLD")
    parser.add_argument("--connect", nargs=3, metavar=("PREFIX", "PIN", "GATE"),
                        help="put PIN of the first instance named PREFIX... on the output of GATE")
    parser.add_argument("--disconnect", nargs=2, metavar=("PREFIX", "PIN"), help="leave PIN unconnected")
    parser.add_argument("--append", help="a line to add before endmodule")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    if args.rename:
        start, end, name = instance_span(text, args.rename[0])
        if name != args.rename[0]:
            sys.exit(f"edit_netlist: {args.rename[0]} is not an instance name")
        statement = text[start:end].replace("\\" + name + " ", "\\" + args.rename[1] + " ", 1)
        text = text[:start] + statement + text[end:]
    if args.connect:
        prefix, pin, gate = args.connect
        start, end, _ = instance_span(text, gate, "GCLK")
        net = pin_net(text[start:end], "GCLK")
        start, end, name = instance_span(text, prefix, pin)
        statement = text[start:end]
        pin_net(statement, pin)
        statement = re.sub(r"\." + re.escape(pin) + r"\s*\([^()]*\)", lambda _: f".{pin}({net})", statement)
        text = text[:start] + statement + text[end:]
        print(f"edit_netlist: {name}/{pin} on {net.strip()}")
    if args.disconnect:
        prefix, pin = args.disconnect
        start, end, name = instance_span(text, prefix, pin)
        statement = text[start:end]
        pin_net(statement, pin)
        statement = re.sub(r"\." + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}()", statement)
        text = text[:start] + statement + text[end:]
    if args.append:
        position = text.rindex("endmodule")
        text = text[:position] + args.append + "\n" + text[position:]
    Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
