#!/usr/bin/env python3
"""Pad list of the final layout, as reStructuredText for doc/pad_table.rst."""
import argparse
import os
import re
import sys
import textwrap

import klayout.db

from pad_ring import PadRingError, read_def, read_lef

PAD_MASTER = re.compile(r"^sg13g2_IOPad")
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
# Passiv.drawing of the kit's layer table
PASSIVATION = (9, 0)


def fail(message):
    print(f"pad_table: {message}", file=sys.stderr)
    sys.exit(1)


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


# the passivation opening of the bond pad, in its own coordinates
def read_opening(path, master, size):
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(master)
    if cell is None:
        fail(f"{path}: no cell {master}")
    outline = cell.dbbox()
    if (outline.left, outline.bottom, outline.width(), outline.height()) != (0.0, 0.0) + size:
        fail(f"{path}: {master} spans {outline}, its LEF {size[0]} by {size[1]} um from the origin")
    layer = layout.find_layer(*PASSIVATION)
    if layer is None:
        fail(f"{path}: no passivation layer {PASSIVATION[0]}/{PASSIVATION[1]}")
    opening = klayout.db.Region(cell.begin_shapes_rec(layer)).merged()
    if opening.count() != 1 or not opening.is_box():
        fail(f"{path}: the passivation of {master} is not a single box")
    box = opening.bbox().to_dtype(layout.dbu)
    return (box.left, box.bottom, box.right, box.top)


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


def corners(orient, width, height, box):
    x0, y0, x1, y1 = box
    points = [transform(orient, width, height, x, y) for x, y in ((x0, y0), (x1, y1))]
    return (min(point[0] for point in points), min(point[1] for point in points),
            max(point[0] for point in points), max(point[1] for point in points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--place-log", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--bond-lef", required=True)
    parser.add_argument("--bond-gds", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_lef(args.io_lef)
    bond_cells = read_lef(args.bond_lef)
    if len(bond_cells) != 1 or None in (cell["size"] for cell in bond_cells.values()):
        fail(f"{args.bond_lef}: {len(bond_cells)} macros, one bond pad with a size expected")
    bond_master, bond_cell = next(iter(bond_cells.items()))
    bond_size = bond_cell["size"]
    opening = read_opening(args.bond_gds, bond_master, bond_size)
    die, units, _, pads, bonds, bond_nets, ports, port_pads, _ = read_def(args.def_path, PAD_MASTER, bond_master)
    feeds = read_feeds(args.floorplan_log)
    chains = read_chains(args.place_log)

    if len(pads) != 68:
        fail(f"{len(pads)} pad cells in {args.def_path}, 68 expected")
    if len(ports) != 44 or len(port_pads) != 44:
        fail(f"{len(ports)} ports, {len(port_pads)} of them on a pad, 44 expected")
    if sorted(chains) != list(range(8)):
        fail(f"{args.place_log}: chains {sorted(chains)} reported, 0 to 7 expected")

    # bond pads pair with pad cells by name, u_bond_NAME with u_pad_NAME
    misses = [f"{name}: no bond pad {name.replace('u_pad_', 'u_bond_', 1)}" for name in sorted(pads)
              if name.replace("u_pad_", "u_bond_", 1) not in bonds]
    misses += [f"{name}: bond pad of no pad cell" for name in sorted(bonds)
               if not name.startswith("u_bond_") or name.replace("u_bond_", "u_pad_", 1) not in pads]
    for miss in misses:
        print(f"pad_table: {miss}", file=sys.stderr)
    if misses:
        fail(f"{len(misses)} pad cells or bond pads without their pair")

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

        # The bond pad must abut the pad cell's outer edge, centred on its bond pin, and be on
        # the pad's own pin or rail.
        bond_name = name.replace("u_pad_", "u_bond_", 1)
        bond = bonds[bond_name]
        if bond["status"] != "FIXED":
            fail(f"{bond_name}: {bond['status']}, FIXED expected")
        if bond_nets.get(bond_name) != signal:
            fail(f"{bond_name}: on net {bond_nets.get(bond_name)}, its pad cell on {signal}")
        left, bottom, right, top = corners(bond["orient"], *bond_size, (0.0, 0.0) + bond_size)
        left, bottom = left + bond["x"] / units, bottom + bond["y"] / units
        right, top = right + bond["x"] / units, top + bond["y"] / units
        centre = ((left + right) / 2, (bottom + top) / 2)
        outer_edge, bond_edge, along, pin_along = {
            "west": (x, right, centre[1], y + dy),
            "east": (x + box_width, left, centre[1], y + dy),
            "south": (y, top, centre[0], x + dx),
            "north": (y + box_height, bottom, centre[0], x + dx),
        }[side]
        if abs(outer_edge - bond_edge) > 0.5 / units or abs(along - pin_along) > 0.5 / units:
            fail(f"{bond_name}: centre ({centre[0]:.3f}, {centre[1]:.3f}) does not abut {name} "
                 f"at its bond pin ({x + dx:.3f}, {y + dy:.3f})")
        hole = corners(bond["orient"], *bond_size, opening)
        entries.append({
            "name": name, "master": pad["master"], "side": side, "signal": signal,
            "centre": (x + box_width / 2, y + box_height / 2), "bond_centre": centre,
            "edge": min(centre[0], centre[1], die - centre[0], die - centre[1]),
            "opening": (left + hole[0], bottom + hole[1], left + hole[2], bottom + hole[3]),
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
        x0, y0, x1, y1 = entry["opening"]
        rows.append([
            number, entry["side"], f"``{entry['signal']}``", entry["name"], entry["master"],
            f"{entry['bond_centre'][0]:.3f}", f"{entry['bond_centre'][1]:.3f}", f"{entry['edge']:.3f}",
            f"{x0:.3f}, {y0:.3f}", f"{x1:.3f}, {y1:.3f}", test_role.get(entry["signal"], ""),
        ])

    insets = [opening[0], opening[1], bond_size[0] - opening[2], bond_size[1] - opening[3]]
    inset = f"{min(insets):.3f}" if max(insets) - min(insets) < 0.0005 else f"{min(insets):.3f} to {max(insets):.3f}"
    lines = [".. Generated by scripts/pad_table.py; edit the script or the layout, not this file.", ""]
    lines += textwrap.wrap(
        f"Generated by scripts/pad_table.py from {os.path.basename(args.def_path)}, "
        f"{os.path.basename(args.floorplan_log)} and {os.path.basename(args.place_log)} of run {args.run}, "
        f"and from the kit's layout of {bond_master}. The die is {die:.2f} um square, with its origin at "
        "the southwest corner. Pads are numbered counter-clockwise seen from above, from the north end "
        f"of the west side ({counts['west']} west, {counts['south']} south, {counts['east']} east, "
        f"{counts['north']} north).", 100)
    lines.append("")
    lines += textwrap.wrap(
        f"Each pad cell has a {bond_size[0]:g} by {bond_size[1]:g} um bond pad ({bond_master}) against its "
        "outer edge, centred on the cell's bond pin (the 70 by 3 um strip at that edge). The table gives "
        "the centre of each bond pad, its distance from the nearest die edge, and the lower left and upper "
        f"right corners of its passivation opening, which is {opening[2] - opening[0]:.3f} by "
        f"{opening[3] - opening[1]:.3f} um and lies {inset} um inside the bond pad's edge.", 100)
    lines.append("")
    lines += rst_table(["No.", "Side", "Pin or rail", "Pad", "Cell", "Bond pad x (um)", "Bond pad y (um)",
                        "Edge (um)", "Opening lower left", "Opening upper right", "In scan"], rows)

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
    print(f"pad_table: {len(entries)} pads with {len(bonds)} bond pads, {len(feed_rows)} feed points, {args.output}")


if __name__ == "__main__":
    try:
        main()
    except PadRingError as error:
        fail(error)
