#!/usr/bin/env python3
"""Adds each bond pad of the final DEF to its pin of the die's abstract LEF, on TopMetal2."""
import argparse
import re
import sys


def fail(message):
    print(f"bond_pad_lef: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def bond_pads(def_text, master, size):
    """Bond pad boxes in um by the net of their pin."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not units:
        fail("no UNITS in the DEF")
    scale = float(units.group(1))
    places = {}
    for name, x, y in re.findall(rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) \S+ ;",
                                 def_text, re.M):
        places[name] = (int(x) / scale, int(y) / scale)
    if not places:
        fail(f"no {master} in the DEF")

    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
        if not body:
            fail(f"no {section} section in the DEF")
        for net in re.split(r"^\s*- ", body.group(1), flags=re.M)[1:]:
            name = net.split()[0]
            for instance in re.findall(r"\( (\S+) pad \)", net):
                if instance in places:
                    if instance in nets:
                        fail(f"bond pad {instance} is on two nets")
                    nets[instance] = name
    unjoined = sorted(set(places) - set(nets))
    if unjoined:
        fail("bond pads on no net: " + " ".join(unjoined))

    boxes = {}
    for instance, (x, y) in places.items():
        name = nets[instance].replace("\\", "")
        boxes.setdefault(name, []).append((x, y, x + size, y + size))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    parser.add_argument("--master", default="bondpad_70x70")
    parser.add_argument("--size", type=float, default=70.0)
    args = parser.parse_args()

    boxes = bond_pads(read(args.def_path), args.master, args.size)
    lef = read(args.lef)
    added = 0
    for name, pads in boxes.items():
        end = re.search(rf"^  END {re.escape(name)}\s*$", lef, re.M)
        if not end or not re.search(rf"^  PIN {re.escape(name)}\s*$", lef[:end.start()], re.M):
            fail(f"no pin {name} in {args.lef}")
        port = "    PORT\n      LAYER TopMetal2 ;\n"
        port += "".join(f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n" for x0, y0, x1, y1 in sorted(pads))
        port += "    END\n"
        lef = lef[:end.start()] + port + lef[end.start():]
        added += len(pads)
    with open(args.lef, "w") as stream:
        stream.write(lef)
    print(f"bond_pad_lef: {added} bond pads on {len(boxes)} pins of {args.lef}")


if __name__ == "__main__":
    main()
