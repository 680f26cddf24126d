#!/usr/bin/env python3
"""Bad copies of a GDS for the GDS comparison, each with one change."""
import argparse
import os
import sys

import klayout.db as db

ACTIV_FILL = "sdd_fill_activ"
ACTIV_FILLER = (1, 22)
METAL5 = (67, 0)
METAL2 = (10, 0)
SQUARE = 2000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("folder")
    parser.add_argument("--shift", type=float, default=1.0, help="move of the Activ fill square in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    fill_cell = layout.cell(ACTIV_FILL)
    if fill_cell is None:
        print(f"make_bad: no {ACTIV_FILL} in {arguments.gds}")
        sys.exit(1)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    os.makedirs(arguments.folder, exist_ok=True)

    def write(name, text):
        path = os.path.join(arguments.folder, f"{name}.gds")
        layout.write(path, options)
        print(f"make_bad: {path}: {text}")

    # Activ fill: the lowest fill instance, leftmost among equals, is drawn flat in the top cell
    # with its Activ square moved to the right and its GatPoly bar in place. An array is split into
    # single instances first.
    instances = [instance for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index()]
    if not instances:
        print(f"make_bad: no {ACTIV_FILL} instance in the top cell")
        sys.exit(1)
    for instance in [instance for instance in instances if instance.size() > 1]:
        instance.explode()
    instances = [instance for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index()]
    chosen = min(instances, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
    trans = chosen.cell_inst.trans
    step = db.Trans(db.Vector(round(arguments.shift / layout.dbu), 0))
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        moved = step if (info.layer, info.datatype) == ACTIV_FILLER else db.Trans()
        for shape in fill_cell.shapes(layer).each():
            top.shapes(layer).insert(shape.polygon.transformed(moved * trans))
    box = chosen.bbox()
    chosen.delete()
    write("activ_moved", f"Activ fill square at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
          f"moved {arguments.shift:g} um to the right")
    layout.clear()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # Metal5 and Metal2: a square added at the die's centre
    centre = top.bbox().center()
    square = db.Box(centre.x - SQUARE // 2, centre.y - SQUARE // 2, centre.x + SQUARE // 2, centre.y + SQUARE // 2)
    for name, key in [("metal5_added", METAL5), ("metal2_added", METAL2)]:
        added = top.shapes(layout.layer(*key)).insert(square)
        write(name, f"a {SQUARE * layout.dbu:g} um square added on {key[0]}/{key[1]} at "
              f"({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f})")
        top.shapes(layout.layer(*key)).erase(added)

    # Top cell renamed
    name = top.name
    top.name = name + "_renamed"
    write("renamed", f"top cell {name} renamed {top.name}")

    # The first megabyte of the file alone
    path = os.path.join(arguments.folder, "truncated.gds")
    with open(arguments.gds, "rb") as source, open(path, "wb") as target:
        target.write(source.read(1 << 20))
    print(f"make_bad: {path}: the first MiB of {arguments.gds}")


if __name__ == "__main__":
    main()
