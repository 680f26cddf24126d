#!/usr/bin/env python3
"""Replace the pad cells of a Verilog netlist by plain connections, in place.

An input pad becomes assign p2c = pad, an output pad assign pad = c2p, and the
supply pads, which carry no signal, are dropped.
"""
import re
import sys

DIRECTIONS = {
    "sg13g2_IOPadIn": ("p2c", "pad"),
    "sg13g2_IOPadOut16mA": ("pad", "c2p"),
}
SUPPLY = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}

INSTANCE = re.compile(r"^([ \t]*)(sg13g2_IOPad\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(")


def closing(text, start):
    """Index just past the parenthesis that closes the one before start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise SystemExit("unpad: unbalanced parentheses")
        if text[index] == "\\":
            while not text[index].isspace():
                index += 1
        elif text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
        index += 1
    return index


def pins(body):
    connections = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return connections
        end = closing(body, match.end())
        value = body[match.end():end - 1].strip()
        # an escaped name ends at white space
        if re.search(r"\\\S*$", value):
            value += " "
        connections[match.group(1)] = value
        position = end


def unpad(text):
    out = []
    position = 0
    counts = {}
    for match in INSTANCE.finditer(text):
        if match.start() < position:
            raise SystemExit(f"unpad: nested pad instance at {match.start()}")
        indent, cell, name = match.group(1), match.group(2), match.group(3).strip()
        end = closing(text, match.end())
        semicolon = re.match(r"\s*;", text[end:])
        if not semicolon:
            raise SystemExit(f"unpad: no ';' after pad {name}")
        connections = pins(text[match.end():end - 1])
        out.append(text[position:match.start()])
        if cell in DIRECTIONS:
            sink, source = DIRECTIONS[cell]
            if set(connections) - {sink, source}:
                raise SystemExit(f"unpad: pad {name} has pins {sorted(connections)}")
            if connections.get(sink) and connections.get(source):
                out.append(f"{indent}assign {connections[sink]} = {connections[source]};")
        elif cell in SUPPLY:
            if connections:
                raise SystemExit(f"unpad: supply pad {name} has signal pins")
        else:
            raise SystemExit(f"unpad: unknown pad cell {cell} ({name})")
        counts[cell] = counts.get(cell, 0) + 1
        position = end + semicolon.end()
    out.append(text[position:])
    return "".join(out), counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: unpad.py NETLIST.v...")
    for path in sys.argv[1:]:
        with open(path) as source:
            text, counts = unpad(source.read())
        if not counts:
            raise SystemExit(f"unpad: {path} has no pad cells")
        if re.search(r"\bsg13g2_IOPad", text):
            raise SystemExit(f"unpad: {path} still names a pad cell")
        with open(path, "w") as target:
            target.write(text)
        print(f"unpad: {path}: " + ", ".join(f"{counts[cell]} {cell}" for cell in sorted(counts)))


if __name__ == "__main__":
    main()
