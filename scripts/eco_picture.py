#!/usr/bin/env python3
"""Picture of a metal-only change: the touched nets' kept, cut and new wiring over the cells."""
import argparse
import os
import re
import sys

import numpy

from eco_wires import (EcoError, Item, def_sections, def_units, net_blocks, net_text, parse_net, read_def_vias,
                       read_lefs, read_widths)
from png_text import TextError, stamp, text_masks, write_png

KEPT = (150, 150, 150)
CUT = (40, 90, 220)
NEW = (220, 30, 30)
TAKEN = (30, 160, 60)
LOGIC = (0, 0, 0)


def components_in(lines, starts, box, sizes, dbu):
    found = []
    for line in lines[starts["COMPONENTS"] + 1:starts["END COMPONENTS"]]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not match or match.group(2) not in sizes:
            continue
        x, y = int(match.group(3)), int(match.group(4))
        width, height = (round(value * dbu) for value in sizes[match.group(2)])
        if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
            found.append((match.group(1).replace("\\", ""), (x, y, x + width, y + height)))
    return found


def rectangles(piece, vias, widths):
    item = Item(piece, vias)
    if item.rect is not None:
        return [item.box]
    if len(item.points) > 1:
        half = widths.get(item.layer, 200) // 2
        return [(min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
                for a, b in zip(item.points, item.points[1:])]
    x, y = item.points[-1]
    return [(x - 150, y - 150, x + 150, y + 150)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--prune-report", required=True, help="the ECO stage's list of cut wiring")
    parser.add_argument("--plan", required=True, help="the ECO stage's routing plan")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the new routes")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, help="area in um: x1 y1 x2 y2")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--run", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        lines = open(args.final).readlines()
        starts = def_sections(lines)
        dbu = def_units(lines)
        lef_vias, macros = read_lefs(args.lefs)
        vias = dict(lef_vias)
        vias.update(read_def_vias(lines, starts))
        sizes = {name: macro["size"] for name, macro in macros.items()}
        widths = read_widths(args.lefs[0], dbu)
        box = [round(value * dbu) for value in args.box]
        scale = args.scale / dbu
        width, height = round((box[2] - box[0]) * scale), round((box[3] - box[1]) * scale)
        image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

        # wires at least three pixels wide, so that they show at this scale
        def fill(rect, colour, outline=False):
            x1, y1 = round((rect[0] - box[0]) * scale), round((box[3] - rect[3]) * scale)
            x2, y2 = round((rect[2] - box[0]) * scale), round((box[3] - rect[1]) * scale)
            if x2 - x1 < 3:
                x1, x2 = (x1 + x2) // 2 - 1, (x1 + x2) // 2 + 2
            if y2 - y1 < 3:
                y1, y2 = (y1 + y2) // 2 - 1, (y1 + y2) // 2 + 2
            x1, x2 = max(x1, 0), min(x2, width)
            y1, y2 = max(y1, 0), min(y2, height)
            if x1 >= x2 or y1 >= y2:
                return
            if outline:
                image[y1:y2, x1:min(x1 + 2, x2)] = colour
                image[y1:y2, max(x2 - 2, x1):x2] = colour
                image[y1:min(y1 + 2, y2), x1:x2] = colour
                image[max(y2 - 2, y1):y2, x1:x2] = colour
            else:
                image[y1:y2, x1:x2] = colour

        taken = {line.split()[1] for line in open(args.changes) if line.startswith("spare ")}
        moved = {line.split()[1] for line in open(args.changes) if line.startswith("pin ")} - taken
        cells = components_in(lines, starts, box, sizes, dbu)
        blocks = net_blocks(lines, starts)
        routed = open(args.routed).readlines()
        routed_blocks = net_blocks(routed, def_sections(routed))
        new_nets = [line.split()[1] for line in open(args.plan) if line.startswith("route ")]
        touched = sorted({name for line in open(args.prune_report)
                          for name in re.findall(r"^net (\S+):", line)})
        new_pieces = {" ".join(piece.split()) for net in new_nets
                      for piece in parse_net(net_text(routed, routed_blocks, net))[2]}
        for net in touched:
            for piece in parse_net(net_text(lines, blocks, net))[2]:
                colour = NEW if " ".join(piece.split()) in new_pieces else KEPT
                for rect in rectangles(piece, vias, widths):
                    fill(rect, colour)
        for line in open(args.prune_report):
            if line.startswith("  cut "):
                for rect in rectangles(line[6:].strip(), vias, widths):
                    fill(rect, CUT)
        for name, rect in cells:
            if name in taken:
                fill(rect, TAKEN, outline=True)
            elif name in moved:
                fill(rect, LOGIC, outline=True)

        legend = [f"Release 1.3, run {args.run}: {args.box[0]:g} to {args.box[2]:g} um by "
                  f"{args.box[1]:g} to {args.box[3]:g} um",
                  "red new wiring, blue cut wiring, grey kept wiring of the touched nets,",
                  "green the spare cells taken, black the other cells with a pin moved"]
        masks = text_masks(legend, 12)
        pitch = max(mask.shape[0] for mask in masks) + 6
        image = numpy.concatenate([image, numpy.full((pitch * len(masks) + 12, width, 3), 255, dtype=numpy.uint8)])
        for index, mask in enumerate(masks):
            stamp(image, mask, 8, height + 8 + index * pitch)
        write_png(args.output, image)
    except (EcoError, TextError, OSError, KeyError) as error:
        print(f"eco_picture: FAIL: {error}")
        sys.exit(1)
    print(f"eco_picture: wrote {args.output}")


if __name__ == "__main__":
    main()
