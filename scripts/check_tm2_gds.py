#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (TM2.bR) on the flattened GDS."""
import argparse
import math
import sys

import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0

# TopMetal2 drawing, pin and filler in the kit's layer table
DATATYPES = (0, 2, 22)
LAYER = 134


def fail(message):
    print(f"check_tm2_gds: {message}")
    sys.exit(1)


def topmetal2(layout, cell):
    region = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(LAYER, datatype)
        if index is not None:
            region.insert(db.Region(cell.begin_shapes_rec(index)))
    return region.merged()


def violations(metal, dbu):
    # Opening by half the width keeps the parts of lines wider than 5 um. Each of them is measured
    # against every TopMetal2 edge, so that a narrow line, fill or a notch of the same polygon counts
    # as the other side. Shielding is off because the metal's own edge lies on every edge of the wide
    # part and would hide all that is behind it.
    half = round(WIDE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    pairs = wide.separation_check(
        metal, round(SPACE / dbu), metrics=db.Region.Projection, shielded=False,
        zero_distance_mode=db.Region.NeverIncludeZeroDistance)

    # The run is taken over each merged gap rather than edge by edge. A jog or a via landing on the
    # narrow line splits its edge, and pieces of 50 um or less would each pass on their own. Gaps are
    # merged by direction only, so that the end-to-end gap of a broken line does not join the two
    # runs beside it into one.
    run_limit = round(RUN / dbu)
    directions = {}
    for pair in pairs.each():
        angle = round(math.degrees(math.atan2(pair.first.dy(), pair.first.dx()))) % 180
        directions.setdefault(angle, []).append(pair)
    gaps = []
    for members_of_direction in directions.values():
        for gap in db.EdgePairs(members_of_direction).polygons().merged().each():
            box = gap.bbox()
            if math.hypot(box.width(), box.height()) <= run_limit:
                continue
            members = [pair for pair in members_of_direction
                       if box.contains(pair.bbox().center()) and gap.inside(pair.bbox().center())]
            longest = max(members, key=lambda pair: pair.first.length())
            run = max(box.width(), box.height(), longest.first.length())
            if run > run_limit:
                gaps.append((box, min(pair.distance() for pair in members), run, longest))
    return wide, sorted(gaps, key=lambda gap: (gap[0].left, gap[0].bottom))


def line_width(metal, edge):
    # Depth of the metal behind the middle of the edge, across the edge
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    reach = 4000000
    if edge.dx() == 0:
        probe = db.Box(middle.x - reach, middle.y - 1, middle.x + reach, middle.y + 1)
    else:
        probe = db.Box(middle.x - 1, middle.y - reach, middle.x + 1, middle.y + reach)
    for polygon in (metal & db.Region(probe)).each():
        box = polygon.bbox()
        if box.left <= middle.x <= box.right and box.bottom <= middle.y <= box.top:
            return box.width() if edge.dx() == 0 else box.height()
    return 0


def describe(metal, gap, dbu):
    box, spacing, run, pair = gap
    first = line_width(metal, pair.first) * dbu
    second = line_width(metal, pair.second) * dbu
    return (f"TM2.bR ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f}): "
            f"{spacing * dbu:.3f} um apart over {run * dbu:.3f} um, lines {first:.3f} and {second:.3f} um wide")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {arguments.gds}, name one with --top")
        top = tops[0]
    dbu = layout.dbu

    # whole layout, flattened
    metal = topmetal2(layout, top)
    if metal.is_empty():
        fail(f"no TopMetal2 shapes under {top.name}")
    wide, gaps = violations(metal, dbu)
    print(f"check_tm2_gds: {top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than "
          f"{WIDE:g} um")

    # The kit's pad, filler and seal-ring cells are in the measurement above like any other metal.
    # Each cell is measured by itself as well, so that a violation of a kit cell's own metal can be
    # told from one that the layout makes.
    own = 0
    dirty = 0
    for index in sorted(top.called_cells()):
        cell = layout.cell(index)
        cell_metal = topmetal2(layout, cell)
        if cell_metal.is_empty():
            continue
        own += 1
        _, cell_gaps = violations(cell_metal, dbu)
        if cell_gaps:
            dirty += 1
            print(f"check_tm2_gds: cell {cell.name} by itself: {len(cell_gaps)} violations")
    print(f"check_tm2_gds: {own} cells with TopMetal2 below {top.name} measured by themselves, {dirty} with violations")

    for gap in gaps:
        print(f"check_tm2_gds: {describe(metal, gap, dbu)}")
    if gaps:
        print(f"check_tm2_gds: {len(gaps)} violations")
        sys.exit(1)
    print("check_tm2_gds: pass")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
