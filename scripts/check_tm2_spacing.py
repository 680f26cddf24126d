#!/usr/bin/env python3
"""TopMetal2 spacing of the power grid in a DEF (TM2.bR).

TopMetal2 lines of which one is wider than 5 um must stay 5 um apart where
they run side by side for more than 50 um. The special wires of the DEF (ring,
straps, pad connections) are measured; the pad cells' own metal is not.
"""
import re
import sys

WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def parse(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"check_tm2_spacing: no UNITS in {path}")
    dbu = float(units.group(1))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_tm2_spacing: no SPECIALNETS in {path}")
    shapes = []
    for net_text in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = net_text.split()[0]
        for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", net_text)[1:]:
            wire = re.match(r"\s*(\w+) (\d+)(?: \+ SHAPE \w+)?((?:\s*\( [-\d* ]+\))+)", statement)
            rect = re.match(r"\s*(\w+)(?: \+ SHAPE \w+)? \+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                x1, y1, x2, y2 = (int(value) / dbu for value in rect.groups()[1:])
                shapes.append((net, rect.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif wire:
                layer, width = wire.group(1), int(wire.group(2)) / dbu
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", wire.group(3))
                previous = None
                for x_text, y_text in points:
                    x = previous[0] if x_text == "*" else int(x_text) / dbu
                    y = previous[1] if y_text == "*" else int(y_text) / dbu
                    if previous and (x, y) != previous:
                        half = width / 2
                        (px, py) = previous
                        if px == x:
                            shapes.append((net, layer, x - half, min(py, y), x + half, max(py, y)))
                        elif py == y:
                            shapes.append((net, layer, min(px, x), y - half, max(px, x), y + half))
                        else:
                            raise SystemExit(f"check_tm2_spacing: diagonal wire on {net}: {statement.strip()[:80]}")
                    previous = (x, y)
            # a via, or a wire of a single point, adds no line
    return shapes


def spacing_faults(lines):
    faults = []
    lines = sorted(lines, key=lambda shape: shape[2])
    for index, a in enumerate(lines):
        for b in lines[index + 1:]:
            if b[2] - a[4] >= SPACE:
                break
            width_a = min(a[4] - a[2], a[5] - a[3])
            width_b = min(b[4] - b[2], b[5] - b[3])
            if max(width_a, width_b) <= WIDE:
                continue
            gap_x = max(b[2] - a[4], a[2] - b[4])
            gap_y = max(b[3] - a[5], a[3] - b[5])
            if gap_x <= 0 and gap_y <= 0:
                if a[0] != b[0]:
                    faults.append(("short", a, b, 0.0, 0.0))
                continue
            if gap_x > 0 and gap_y > 0:
                continue
            if gap_y > 0:
                run = min(a[4], b[4]) - max(a[2], b[2])
                gap = gap_y
            else:
                run = min(a[5], b[5]) - max(a[3], b[3])
                gap = gap_x
            if run > RUN and gap < SPACE:
                faults.append(("TM2.bR", a, b, gap, run))
    return faults


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_tm2_spacing.py DESIGN.def")
    shapes = parse(sys.argv[1])
    top = [shape for shape in shapes if shape[1] == "TopMetal2"]
    if not top:
        raise SystemExit("check_tm2_spacing: no TopMetal2 wires in the grid")
    wide = sum(1 for shape in top if min(shape[4] - shape[2], shape[5] - shape[3]) > WIDE)
    faults = spacing_faults(top)
    for kind, a, b, gap, run in faults[:20]:
        print(f"check_tm2_spacing: {kind} {a[0]} {a[2]:.2f},{a[3]:.2f} {a[4]:.2f},{a[5]:.2f} and "
              f"{b[0]} {b[2]:.2f},{b[3]:.2f} {b[4]:.2f},{b[5]:.2f}: {gap:.2f} um apart over {run:.2f} um")
    print(f"check_tm2_spacing: {len(top)} TopMetal2 wires of the grid, {wide} wider than {WIDE:g} um, "
          f"{len(faults)} faults")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
