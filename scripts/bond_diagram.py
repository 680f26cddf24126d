#!/usr/bin/env python3
"""Bonding diagram of the final layout, as a PNG for doc/bonding_diagram.png."""
import argparse
import os
import re
import sys

import numpy

from pad_ring import PadRingError, read_def, read_lef
from png_text import TextError, stamp, text_masks, write_png

PAD_MASTER = re.compile(r"^sg13g2_(IOPad|Corner)")
CLASSES = {
    "input": (40, 90, 200),
    "output": (220, 110, 20),
    "VDD": (200, 30, 30),
    "VSS": (70, 70, 70),
    "IOVDD": (160, 50, 160),
    "IOVSS": (30, 130, 70),
}
# The kit's seal ring takes the band from the die edge to 36.4 um inside it.
SEAL_RING = 36.4
PIXEL_SIZE = 2.8
MARGIN = 16
GAP = 8
NAME_FONT = 2
NUMBER_FONT = 1
CAPTION_FONT = 2
SCALE_BAR = 500.0

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
DIE_FILL = (250, 250, 250)
SEAL_FILL = (190, 190, 190)
PAD_FILL = (222, 222, 222)
PAD_EDGE = (160, 160, 160)
CORE_FILL = (236, 241, 248)
CORE_EDGE = (90, 110, 150)


def fail(message):
    print(f"bond_diagram: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(path):
    return {master: cell["size"] for master, cell in read_lef(path).items() if cell["size"] is not None}


def placed_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--bond-lef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.io_lef)
    bond_sizes = read_sizes(args.bond_lef)
    if len(bond_sizes) != 1:
        fail(f"{args.bond_lef}: {len(bond_sizes)} macros, one bond pad expected")
    bond_master = next(iter(bond_sizes))
    sizes.update(bond_sizes)
    die, units, rows, cells, bonds, nets, ports, _, notches = read_def(args.def_path, PAD_MASTER, bond_master)
    if not rows:
        fail(f"{args.def_path}: no rows")
    if not bonds:
        fail(f"{args.def_path}: no {bond_master}")
    missing = sorted(set(cell["master"] for cell in cells.values()) - set(sizes))
    if missing:
        fail(f"{args.io_lef}: no size of {', '.join(missing)}")

    # bond pads with their pin or rail, numbered counter-clockwise from the north end of the west side
    pads = []
    for name, bond in bonds.items():
        box = placed_box(bond, sizes, units)
        if name not in nets:
            fail(f"{name}: on no net")
        net = nets[name]
        if net in ports:
            kind = {"INPUT": "input", "OUTPUT": "output"}.get(ports[net])
        else:
            kind = net if net in CLASSES else None
        if kind is None:
            fail(f"{name}: net {net} is neither an input or output port nor a supply of {', '.join(CLASSES)}")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        gaps = {"west": centre[0], "south": centre[1], "east": die - centre[0], "north": die - centre[1]}
        side = min(gaps, key=gaps.get)
        along = {"west": -centre[1], "south": centre[0], "east": centre[1], "north": -centre[0]}[side]
        pads.append({"name": name, "net": net, "kind": kind, "box": box, "centre": centre, "side": side,
                     "order": ("west", "south", "east", "north").index(side), "along": along})
    pads.sort(key=lambda pad: (pad["order"], pad["along"]))

    names = text_masks([pad["net"] for pad in pads], NAME_FONT)
    numbers = text_masks([str(number) for number in range(1, len(pads) + 1)], NUMBER_FONT)
    distances = [min(pad["centre"][0], pad["centre"][1], die - pad["centre"][0], die - pad["centre"][1])
                 for pad in pads]
    spread = (f"{min(distances):.1f}" if max(distances) - min(distances) < 0.05
              else f"{min(distances):.1f} to {max(distances):.1f}")
    caption = [
        f"Bond pads of run {args.run}, drawn by scripts/bond_diagram.py from {os.path.basename(args.def_path)}.",
        f"Seen from above, with the origin at the lower left corner. The die is {die:.2f} um square.",
        f"{len(pads)} bond pads of {sizes[bond_master][0]:g} um ({bond_master}), numbered as in the pad table, "
        f"with centres {spread} um from the die edge.",
    ]
    counts = {kind: sum(1 for pad in pads if pad["kind"] == kind) for kind in CLASSES}
    keys = [[(CLASSES[kind], None, f"{kind} ({counts[kind]})") for kind in CLASSES],
            [(SEAL_FILL, None, f"seal ring ({SEAL_RING} um)"), (PAD_FILL, PAD_EDGE, "pad cell"),
             (CORE_FILL, CORE_EDGE, "core")]]
    text = text_masks(caption + [label for line in keys for _, _, label in line] + [f"{SCALE_BAR:g} um"],
                      CAPTION_FONT)
    caption_masks = text[:len(caption)]
    key_masks = text[len(caption):-1]
    line_height = caption_masks[0].shape[0]

    # canvas: the die with the names around it and the caption below
    side_pixels = round(die / PIXEL_SIZE)
    label_room = max(mask.shape[1] for mask in names) + 2 * GAP
    left = top = MARGIN + label_room
    caption_top = top + side_pixels + label_room
    width = max(2 * (MARGIN + label_room) + side_pixels,
                2 * MARGIN + max(mask.shape[1] for mask in caption_masks))
    height = caption_top + (len(caption) + len(keys)) * (line_height + 6) + MARGIN
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def column(x):
        return left + round(x / PIXEL_SIZE)

    def row(y):
        return top + round((die - y) / PIXEL_SIZE)

    def fill(box, colour):
        image[row(box[3]):row(box[1]), column(box[0]):column(box[2])] = colour

    def frame(box, colour, thickness=1):
        x0, x1, y0, y1 = column(box[0]), column(box[2]), row(box[3]), row(box[1])
        image[y0:y0 + thickness, x0:x1] = colour
        image[y1 - thickness:y1, x0:x1] = colour
        image[y0:y1, x0:x0 + thickness] = colour
        image[y0:y1, x1 - thickness:x1] = colour

    # die, seal ring and core
    fill((0, 0, die, die), SEAL_FILL)
    fill((SEAL_RING, SEAL_RING, die - SEAL_RING, die - SEAL_RING), DIE_FILL)
    # The core is the box of the rows less the placement blockages (the notch).
    heights = sorted(set(row_y for _, row_y, _ in rows))
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    core_box = [value / units for value in (min(x for x, _, _ in rows), heights[0],
                                           max(x + length for x, _, length in rows), heights[-1] + pitch)]
    core = numpy.zeros(image.shape[:2], dtype=bool)
    core[row(core_box[3]):row(core_box[1]), column(core_box[0]):column(core_box[2])] = True
    for notch in notches:
        core[row(notch[3] / units):row(notch[1] / units), column(notch[0] / units):column(notch[2] / units)] = False
    image[core] = CORE_FILL
    inner = core.copy()
    for _ in range(2):
        inner[1:-1, 1:-1] = inner[1:-1, 1:-1] & inner[:-2, 1:-1] & inner[2:, 1:-1] & inner[1:-1, :-2] & inner[1:-1, 2:]
    image[core & ~inner] = CORE_EDGE
    frame((0, 0, die, die), BLACK, 2)

    for cell in cells.values():
        box = placed_box(cell, sizes, units)
        fill(box, PAD_FILL)
        frame(box, PAD_EDGE)

    # bond pads, their numbers and their names outside the die
    die_left, die_right, die_top, die_bottom = column(0), column(die), row(die), row(0)
    extents = {side: [] for side in ("west", "south", "east", "north")}
    for number, (pad, name, label) in enumerate(zip(pads, names, numbers), 1):
        colour = CLASSES[pad["kind"]]
        fill(pad["box"], colour)
        frame(pad["box"], tuple(value * 3 // 5 for value in colour))
        centre_x, centre_y = column(pad["centre"][0]), row(pad["centre"][1])
        span = column(pad["box"][2]) - column(pad["box"][0])
        if label.shape[1] > span - 4 or label.shape[0] > span - 4:
            fail(f"number {number} does not fit in a bond pad of {span} pixels")
        stamp(image, label, centre_x - label.shape[1] // 2, centre_y - label.shape[0] // 2, WHITE)
        if pad["side"] in ("west", "east"):
            x = die_left - GAP - name.shape[1] if pad["side"] == "west" else die_right + GAP
            y = centre_y - name.shape[0] // 2
            extents[pad["side"]].append((y, y + name.shape[0], pad["net"]))
        else:
            name = numpy.rot90(name)
            x = centre_x - name.shape[1] // 2
            y = die_bottom + GAP if pad["side"] == "south" else die_top - GAP - name.shape[0]
            extents[pad["side"]].append((x, x + name.shape[1], pad["net"]))
        stamp(image, name, x, y)
    for side, spans in extents.items():
        spans.sort()
        for (_, end, first), (start, _, second) in zip(spans, spans[1:]):
            if start <= end:
                fail(f"{side}: the names {first} and {second} overlap")

    # caption, legend and scale bar
    y = caption_top
    for mask in caption_masks:
        stamp(image, mask, MARGIN, y)
        y += line_height + 6
    masks = iter(key_masks)
    for line in keys:
        y += 6
        x = MARGIN
        for fill_colour, edge_colour, _ in line:
            mask = next(masks)
            image[y:y + line_height, x:x + line_height] = fill_colour
            if edge_colour:
                image[y:y + line_height, x:x + line_height][[0, -1], :] = edge_colour
                image[y:y + line_height, x:x + line_height][:, [0, -1]] = edge_colour
            stamp(image, mask, x + line_height + 6, y)
            x += line_height + 6 + mask.shape[1] + 3 * GAP
        y += line_height
    bar = round(SCALE_BAR / PIXEL_SIZE)
    y -= line_height
    image[y + line_height // 2 - 1:y + line_height // 2 + 1, x:x + bar] = BLACK
    image[y:y + line_height, x:x + 2] = BLACK
    image[y:y + line_height, x + bar - 2:x + bar] = BLACK
    stamp(image, text[-1], x + bar + GAP, y)

    write_png(args.output, image)
    print(f"bond_diagram: {len(pads)} bond pads, die {die:.2f} um, {width} by {height} pixels, {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (PadRingError, TextError) as error:
        fail(error)
