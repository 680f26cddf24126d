#!/usr/bin/env python3
"""Bad copies of a final GDS, each with one bond pad changed."""
import argparse
import os
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_bond_pads import BOND_PAD, kit_files  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("folder")
    parser.add_argument("--shift", type=float, default=20.0, help="move off the pin in um")
    parser.add_argument("--inward", type=float, default=1.0, help="move into the pad cell in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    bond_cell = layout.cell(BOND_PAD)
    instances = [instance for instance in top.each_inst()
                 if bond_cell is not None and instance.cell_index == bond_cell.cell_index()]
    if not instances:
        print(f"make_bad: no {BOND_PAD} in the top cell of {arguments.gds}")
        sys.exit(1)
    kit_layers, _ = kit_files(os.environ["PDK_ROOT"])

    # The lowest bond pad, leftmost among equals, is changed. Outward is towards the die edge nearest to it.
    chosen = min(instances, key=lambda instance: (instance.bbox().center().y, instance.bbox().center().x))
    box, die = chosen.bbox(), top.bbox()
    centre = box.center()
    gaps = {(0, -1): centre.y - die.bottom, (0, 1): die.top - centre.y,
            (-1, 0): centre.x - die.left, (1, 0): die.right - centre.x}
    outward = min(gaps, key=gaps.get)
    trans = chosen.cell_inst.trans
    print(f"make_bad: bond pad at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f})")

    def moved(direction, microns):
        step = round(microns / layout.dbu)
        return db.Trans(db.Vector(direction[0] * step, direction[1] * step)) * trans

    cases = [
        ("missing", "removed", None),
        ("outward", f"moved {arguments.shift:g} um outward", moved(outward, arguments.shift)),
        ("sideways", f"moved {arguments.shift:g} um sideways", moved((outward[1], outward[0]), arguments.shift)),
        ("inward", f"moved {arguments.inward:g} um into its pad cell",
         moved((-outward[0], -outward[1]), arguments.inward)),
    ]
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    os.makedirs(arguments.folder, exist_ok=True)
    chosen.delete()
    for name, text, placement in cases:
        added = None if placement is None else top.insert(db.CellInstArray(bond_cell.cell_index(), placement))
        path = os.path.join(arguments.folder, f"{name}.gds")
        layout.write(path, options)
        print(f"make_bad: {path}: {text}")
        if added is not None:
            added.delete()

    # In place, with a 2 um Activ square and a TopVia2 cut of the top cell at the opening's centre
    top.insert(db.CellInstArray(bond_cell.cell_index(), trans))
    top.shapes(layout.layer(*kit_layers["Activ.drawing"])).insert(
        db.Box(centre.x - 1000, centre.y - 1000, centre.x + 1000, centre.y + 1000))
    top.shapes(layout.layer(*kit_layers["TopVia2.drawing"])).insert(
        db.Box(centre.x - 450, centre.y - 450, centre.x + 450, centre.y + 450))
    path = os.path.join(arguments.folder, "foreign.gds")
    layout.write(path, options)
    print(f"make_bad: {path}: in place, with Activ and a TopVia2 cut of the top cell under its opening")


if __name__ == "__main__":
    main()
