#!/usr/bin/env python3
"""Pad list of the final layout, as reStructuredText for doc/pad_table.rst."""
import argparse
import re
import sys

PAD_MASTER = re.compile(r"^sg13g2_IOPad")
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}


def fail(message):
    print(f"pad_table: {message}", file=sys.stderr)
    sys.exit(1)


# bond pin of each pad cell: the pin shape on TopMetal2 at the cell's outer edge (y = 0)
def read_lef(path):
    cells = {}
    macro = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "bond": None}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT" and layer == "TopMetal2":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if y0 == 0.0 and cells[macro]["bond"] is None:
                    cells[macro]["bond"] = (pin, (x0 + x1) / 2, (y0 + y1) / 2)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


def transform(orient, width, height, x, y):
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def read_def(path):
    die = None
    units = None
    pads = {}
    ports = {}
    port_pads = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]), float(words[7]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and len(statement) > 2 and PAD_MASTER.match(statement[2]):
                place = statement.index("(")
                pads[statement[1]] = {
                    "master": statement[2],
                    "x": float(statement[place + 1]),
                    "y": float(statement[place + 2]),
                    "orient": statement[place + 4],
                }
            elif section == "PINS":
                ports[statement[1]] = statement[statement.index("DIRECTION") + 1]
            elif section in ("NETS", "SPECIALNETS") and statement[1] in ports:
                for index, word in enumerate(statement):
                    if word == "(" and statement[index + 2] == "pad" and statement[index + 1] in pads:
                        port_pads[statement[index + 1]] = statement[1]
            statement = []
    if die is None or units is None:
        fail(f"{path}: no DIEAREA or UNITS")
    return die[0] / units, units, pads, ports, port_pads


def read_feeds(path):
    feeds = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"^power: feed (\S+) (\S+) ([\d.]+) ([\d.]+) (\S+)$", line.strip())
            if match:
                net, layer, x, y, inst = match.groups()
                feeds[inst] = (net, layer, float(x), float(y))
    return feeds


# The last stitching report of the placement log holds the chains as built.
def read_chains(path):
    chains = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"^scan: chain (\d+)\s+(\d+) flops\s+in (\S+)\s+out (\S+)", line)
            if match:
                chain, flops, scan_in, scan_out = match.groups()
                chains[int(chain)] = (int(flops), scan_in, scan_out)
    return chains


def side_of(die, x, y, width, height):
    gaps = {"west": x, "south": y, "east": die - (x + width), "north": die - (y + height)}
    return min(gaps, key=gaps.get)


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--place-log", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_lef(args.io_lef)
    die, units, pads, ports, port_pads = read_def(args.def_path)
    feeds = read_feeds(args.floorplan_log)
    chains = read_chains(args.place_log)

    if len(pads) != 68:
        fail(f"{len(pads)} pad cells in {args.def_path}, 68 expected")
    if len(ports) != 44 or len(port_pads) != 44:
        fail(f"{len(ports)} ports, {len(port_pads)} of them on a pad, 44 expected")
    if sorted(chains) != list(range(8)):
        fail(f"{args.place_log}: chains {sorted(chains)} reported, 0 to 7 expected")

    test_role = {}
    for chain, (flops, scan_in, scan_out) in chains.items():
        test_role[scan_in] = f"scan-in {chain}"
        test_role[scan_out] = f"scan-out {chain}"

    entries = []
    for name, pad in pads.items():
        cell = cells.get(pad["master"])
        if cell is None or cell["size"] is None or cell["bond"] is None:
            fail(f"{pad['master']}: no size or bond pin in {args.io_lef}")
        width, height = cell["size"]
        orient = pad["orient"]
        box_width, box_height = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        x = pad["x"] / units
        y = pad["y"] / units
        bond_pin, bond_x, bond_y = cell["bond"]
        dx, dy = transform(orient, width, height, bond_x, bond_y)
        side = side_of(die, x, y, box_width, box_height)
        if pad["master"] in SUPPLY_NETS:
            signal = SUPPLY_NETS[pad["master"]]
            if signal in ("VDD", "VSS") and name not in feeds:
                fail(f"{args.floorplan_log}: no feed point of {name}")
        elif name in port_pads:
            signal = port_pads[name]
        else:
            fail(f"{name}: neither a supply pad nor on a port")
        entries.append({
            "name": name, "master": pad["master"], "side": side, "signal": signal,
            "bond": (x + dx, y + dy), "centre": (x + box_width / 2, y + box_height / 2),
        })

    # counter-clockwise from the north end of the west side
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    def along(entry):
        x, y = entry["centre"]
        return {"west": -y, "south": x, "east": y, "north": -x}[entry["side"]]
    entries.sort(key=lambda entry: (order[entry["side"]], along(entry)))

    counts = {side: sum(1 for entry in entries if entry["side"] == side) for side in order}
    rows = []
    for number, entry in enumerate(entries, 1):
        rows.append([
            number, entry["side"], f"``{entry['signal']}``", entry["name"], entry["master"],
            f"{entry['bond'][0]:.1f}", f"{entry['bond'][1]:.1f}", test_role.get(entry["signal"], ""),
        ])

    lines = [
        ".. Generated by scripts/pad_table.py; edit the script or the layout, not this file.",
        "",
        f"Generated by scripts/pad_table.py from final.def, 1_floorplan.log and 2_place.log of run {args.run}.",
        f"The die is {die:.2f} um square, with its origin at the southwest corner. Pads are numbered",
        "counter-clockwise seen from above, from the north end of the west side",
        f"({counts['west']} west, {counts['south']} south, {counts['east']} east, {counts['north']} north).",
        "The bond pin is the 70 by 3 um strip at the outer edge of each pad cell, and x and y give its centre.",
        "",
    ]
    lines += rst_table(["No.", "Side", "Pin or rail", "Pad", "Cell", "Bond x (um)", "Bond y (um)", "In scan"], rows)

    feed_rows = []
    for entry in entries:
        if entry["name"] in feeds:
            net, layer, x, y = feeds[entry["name"]]
            if net != entry["signal"]:
                fail(f"{entry['name']}: feed point on {net}, pad on {entry['signal']}")
            feed_rows.append([f"``{net}``", entry["name"], entry["side"], layer, f"{x:.1f}", f"{y:.1f}"])
    lines += [
        "",
        "The feed points of the static IR analysis, as the floorplan prints them. For VDD and VSS a",
        "feed point is the middle of the pad's strap over its own rail, and for the I/O supply a point",
        "on its bond pin.",
        "",
    ]
    lines += rst_table(["Rail", "Pad", "Side", "Layer", "x (um)", "y (um)"],
                       sorted(feed_rows, key=lambda row: (row[0], row[1])))

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pad_table: {len(entries)} pads, {len(feed_rows)} feed points, {args.output}")


if __name__ == "__main__":
    main()
