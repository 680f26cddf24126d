# Activ, GatPoly and metal fill of the sealed chip, in tiles
import collections
import json
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# -rd input=GDS -rd output=GDS [-rd threads=N] [-rd base=GDS -rd redraw=Metal1,Metal2,...]
source = globals()["input"]
target = globals()["output"]
threads = int(globals().get("threads", 4))
base_path = globals().get("base", "")
redraw = [name for name in globals().get("redraw", "").split(",") if name]
started = time.time()


def log(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    print(f"fill: {text}", flush=True)
    sys.exit(1)


# Layers and rules from the kit
tech = os.path.join(os.environ["PDK_ROOT"], os.environ.get("PDK", "ihp-sg13g2"), "libs.tech", "klayout", "tech")
kit_layers = {}
for node in ElementTree.parse(os.path.join(tech, "sg13g2.lyp")).getroot().iter("properties"):
    name, spec = node.findtext("name"), node.findtext("source")
    if name and spec and "/" in spec:
        layer, datatype = spec.split("@")[0].split("/")
        kit_layers[name] = (int(layer), int(datatype))
with open(os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")) as handle:
    rules = json.load(handle)["drc_rules"]

layout = pya.Layout()
layout.read(source)
dbu = layout.dbu
if len(layout.top_cells()) != 1:
    fail("the GDS needs exactly one top cell")
top = layout.top_cell()
log(f"read {source}, top cell {top.name}")


def units(microns):
    return int(round(microns / dbu))


def index(name):
    return layout.layer(*kit_layers[name])


def shapes_of(names, cell=None, skip=()):
    iterator = pya.RecursiveShapeIterator(layout, cell or top, [index(name) for name in names])
    if skip:
        iterator.unselect_cells(list(skip))
    return iterator


def uses(cell, names):
    return not shapes_of(names, cell).at_end()


metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
top_metals = ["TopMetal1", "TopMetal2"]

# With a base GDS, only the metals named in redraw get new fill; Activ, GatPoly and every other
# metal keep the base's fill cells at their places.
if redraw and not base_path:
    fail("redraw needs a base GDS")
if [name for name in redraw if name not in metals]:
    fail(f"redraw {','.join(redraw)}: only {', '.join(metals)} can be redrawn")
drawn = [metal for metal in metals if metal in redraw] if base_path else metals + top_metals
device_layers = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "NWell.drawing", "nBuLay.drawing",
                 "pSD.drawing", "nSD.drawing", "nSD.block", "SalBlock.drawing", "PWell.block",
                 "ThickGateOx.drawing", "TRANS.drawing", "prBoundary.boundary"]


def metal_layers(metal):
    return [f"{metal}.{purpose}" for purpose in ("drawing", "pin", "mask", "filler", "slit")]


# New layers would invalidate shape iterators made before them, so every layer is made here.
for metal in metals + top_metals:
    for name in metal_layers(metal) + [f"{metal}.nofill"]:
        index(name)
for name in device_layers + ["Activ.filler", "Activ.nofill", "GatPoly.filler", "GatPoly.nofill",
                             "EdgeSeal.drawing", "NoMetFiller.drawing", "dfpad.drawing"]:
    index(name)


# Cells placed in the top cell
# Macros and pads are told from standard cells by size. The seal ring is the cell with EdgeSeal shapes.
block_size = units(30.0)
seal_cells, device_cells, block_cells = set(), set(), set()
block_metals = {}
for cell_index in set(instance.cell_index for instance in top.each_inst()):
    cell = layout.cell(cell_index)
    if uses(cell, ["EdgeSeal.drawing"]):
        seal_cells.add(cell_index)
        continue
    if uses(cell, device_layers):
        device_cells.add(cell_index)
    box = cell.bbox()
    if max(box.width(), box.height()) >= block_size:
        block_cells.add(cell_index)
        block_metals[cell_index] = [metal for metal in metals + top_metals if uses(cell, metal_layers(metal))]
if not seal_cells:
    fail("no seal ring in the GDS: run the seal ring script first")
log(f"{len(device_cells)} cell types with devices, {len(block_cells)} macro and pad types")

# Fill area inside the seal ring
seal = pya.Region(shapes_of(["EdgeSeal.drawing"]))
seal.merge()
holes = [pya.Polygon(list(polygon.each_point_hole(hole))) for polygon in seal.each() for hole in range(polygon.holes())]
if not holes:
    fail("the seal ring has no inner edge")
inside = pya.Region(max(holes, key=lambda polygon: polygon.area())).sized(-units(rules["Seal_b"] + 0.1))

# Outlines of the cells with devices, and of macros and pads on each metal they use
outlines = pya.Region()
block_outlines = {metal: pya.Region() for metal in metals + top_metals}
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        outlines.insert(instance.bbox())
    for metal in block_metals.get(instance.cell_index, []):
        block_outlines[metal].insert(instance.bbox())

# Metal areas
# Metal inside macros and pads is not read: their outlines stand in for it on every layer they use.
# Each tile is shrunk by less than half the gap of the grid pass, so that no grid square crosses a
# tile edge and fill on either side of one keeps its spacing.
tile = 250.0
metal_space = {metal: rules["MFil_c"] + 0.03 for metal in metals}
metal_space.update({metal: rules[f"{metal.replace('TopMetal', 'TM')}Fil_c"] + 0.1 for metal in top_metals})
trans_space = {metal: rules["MFil_d"] for metal in metals}
trans_space.update({metal: rules[f"{metal.replace('TopMetal', 'TM')}Fil_d"] for metal in top_metals})
seam = {metal: 0.35 for metal in metals}
seam.update({metal: 1.6 for metal in top_metals})
skip = sorted(block_cells | seal_cells)
no_metal_fill = pya.Region(shapes_of(["NoMetFiller.drawing"]))
trans = pya.Region(shapes_of(["TRANS.drawing"]))

processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(tile, tile)
processor.tile_origin(0.0, 0.0)
processor.tile_border(max(metal_space.values()) + 1.0, max(metal_space.values()) + 1.0)
processor.input("inside", inside)
# The processor holds its inputs by reference only: keep them alive until it has run.
inputs = []
free = {}
script = []
for number, metal in enumerate(drawn):
    keepout = block_outlines[metal].sized(units(metal_space[metal]))
    keepout += no_metal_fill + trans.sized(units(trans_space[metal]))
    keepout += pya.Region(shapes_of([f"{metal}.nofill", f"{metal}.slit"]))
    metal_shapes = shapes_of(metal_layers(metal), skip=skip)
    inputs += [keepout, metal_shapes]
    processor.input(f"keep{number}", keepout)
    processor.input(f"metal{number}", metal_shapes)
    free[metal] = pya.Region()
    processor.output(f"free{number}", free[metal])
    script.append(f"_output(free{number}, (inside & _tile.sized(-{units(seam[metal])})) - keep{number}"
                  f" - metal{number}.sized({units(metal_space[metal])}))")
if script:
    processor.queue("; ".join(script))
    processor.execute("metal fill areas")
for metal in drawn:
    log(f"{metal} fill area {free[metal].area() * dbu * dbu / 1e6:.3f} mm2")


# Fill cells and passes
def fill_cell(name, boxes):
    if layout.has_cell(name):
        fail(f"cell {name} is in the GDS already")
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(index(layer)).insert(pya.DBox(*box))
    return cell


# Fill boxes in each pass keep the gap given by pitch minus size. Without a fixed origin, fill_region
# places boxes of its later rounds closer than that to earlier ones (0.18 um was seen), so the
# footprint is the box grown by half the gap, in an area grown by as much for the pass.
def fill(region, cell, pitch, origin=None, margin=0.0):
    box = cell.bbox()
    left = pya.Region()
    if origin is None:
        half = (units(pitch[0]) - box.width()) // 2, (units(pitch[1]) - box.height()) // 2
        footprint = box.enlarged(*half)
        region = region.sized(*half)
    else:
        footprint = box
        region = region.merged()
    top.fill_region(region, cell.cell_index(), footprint, pya.Vector(units(pitch[0]), 0), pya.Vector(0, units(pitch[1])),
                    None if origin is None else pya.Point(units(origin[0]), units(origin[1])),
                    left, pya.Vector(units(margin), units(margin)), None)
    return left if origin is not None else left.sized(-half[0], -half[1])


# Fill kept from the base
# Each sdd_fill_ cell of a layer that is not redrawn is copied with its instances in the base's top
# cell. The copy is only right while those layers and the cells under them are unchanged.
def fill_owner(name):
    kind = name[len("sdd_fill_"):]
    if kind == "activ":
        return "Activ"
    for metal in metals + top_metals:
        if kind.startswith(metal.lower() + "_"):
            return metal
    fail(f"base fill cell {name} belongs to no fill layer")


def keep_base_fill():
    base = pya.Layout()
    base.read(base_path)
    if len(base.top_cells()) != 1 or base.top_cell().name != top.name:
        fail(f"the base {base_path} needs exactly one top cell, {top.name}")
    if abs(base.dbu - dbu) > 1e-9:
        fail(f"the base's database unit {base.dbu} differs from {dbu}")
    base_top = base.top_cell()
    fill_layers = {"Activ": {kit_layers["Activ.filler"], kit_layers["GatPoly.filler"]}}
    fill_layers.update({metal: {kit_layers[f"{metal}.filler"]} for metal in metals + top_metals})

    copies = {}
    for cell in base.each_cell():
        if not cell.name.startswith("sdd_fill_"):
            continue
        owner = fill_owner(cell.name)
        if owner in drawn:
            continue
        if cell.child_cells() or [parent for parent in cell.each_parent_cell() if parent != base_top.cell_index()]:
            fail(f"base fill cell {cell.name} is not a leaf placed in the top cell")
        copy = fill_cell(cell.name, [])
        for layer in base.layer_indexes():
            if cell.shapes(layer).is_empty():
                continue
            info = base.get_info(layer)
            if (info.layer, info.datatype) not in fill_layers[owner]:
                fail(f"base fill cell {cell.name} has shapes on {info.layer}/{info.datatype}")
            copy.shapes(layout.layer(info.layer, info.datatype)).insert(cell.shapes(layer))
        copies[cell.cell_index()] = (copy, owner)

    placed = collections.Counter()
    for instance in base_top.each_inst():
        if instance.cell_index not in copies:
            continue
        copy, owner = copies[instance.cell_index]
        array = instance.cell_inst.dup()
        array.cell_index = copy.cell_index()
        top.insert(array)
        placed[owner] += instance.size()
    for owner in ["Activ"] + metals + top_metals:
        if owner not in drawn:
            if not placed[owner]:
                fail(f"the base has no {owner} fill")
            log(f"{owner} fill kept from the base, {placed[owner]} cells")


if base_path:
    keep_base_fill()
else:
    # Keep-out for Activ and GatPoly
    # Every cell with devices is kept out by its whole extent, and the margin is the largest of the
    # fill rules against device layers, so the cells' own layers never need to be read.
    device_margin = units(max(rules[name] for name in ("AFil_c", "AFil_d", "AFil_e", "AFil_i",
                                                       "GFil_d", "GFil_e", "GFil_f")))
    device_keepout = outlines.sized(device_margin)
    for name in [name for name in device_layers if name != "prBoundary.boundary"]:
        device_keepout += pya.Region(top.shapes(index(name))).sized(device_margin)
    device_keepout += pya.Region(shapes_of(["Activ.nofill", "GatPoly.nofill"]))

    # No devices under a bond pad (Pad.jR), and Activ keeps its distance to the opening (Pad.d1R)
    device_keepout += pya.Region(shapes_of(["dfpad.drawing"])).sized(units(rules["Pad_d1R"]))
    device_keepout.merge()
    log(f"device keep-out from {outlines.count()} outlines")

    # Activ and GatPoly
    # One grid over the whole die: squares of Activ, each crossed by a GatPoly bar that overhangs it
    # on both sides (GFil.j), with the bars of neighbouring squares 0.9 um apart (GFil.c).
    activ_size, activ_pitch = 3.6, 5.0
    activ_start = (activ_pitch - activ_size) / 2
    overhang = 0.25
    bar = 1.0
    cell = fill_cell("sdd_fill_activ", [
        ("Activ.filler", (0, 0, activ_size, activ_size)),
        ("GatPoly.filler", (-overhang, (activ_size - bar) / 2, activ_size + overhang, (activ_size + bar) / 2)),
    ])
    device_area = inside - device_keepout
    fill(device_area, cell, (activ_pitch, activ_pitch), (activ_start, activ_start))
    log("Activ and GatPoly fill placed")

# Metal1 to Metal5: large squares on a grid, then smaller squares, strips along the routing
# direction and the smallest squares wherever they fit.
vertical = {"Metal2", "Metal4"}
for metal in [metal for metal in metals if metal in drawn]:
    left = free[metal]
    along = (1.0, 4.0) if metal in vertical else (4.0, 1.0)
    passes = [
        ((4.0, 4.0), (5.0, 5.0), (0.5, 0.5)),
        ((2.0, 2.0), (2.6, 2.6), None),
        (along, (along[0] + 0.6, along[1] + 0.6), None),
        ((1.0, 1.0), (1.6, 1.6), None),
    ]
    for size, pitch, origin in passes:
        cell = fill_cell(f"sdd_fill_{metal.lower()}_{size[0]:g}x{size[1]:g}",
                         [(f"{metal}.filler", (0, 0) + size)])
        left = fill(left, cell, pitch, origin, 0.6)
    log(f"{metal} fill placed")

# TopMetal1 and TopMetal2: wide squares, 3.2 um apart (TMxFil.b)
for metal in [metal for metal in top_metals if metal in drawn]:
    left = free[metal]
    for size, pitch, origin in [((6.8, 6.8), (10.0, 10.0), (1.6, 1.6)), ((5.0, 5.0), (8.2, 8.2), None)]:
        cell = fill_cell(f"sdd_fill_{metal.lower()}_{size[0]:g}x{size[1]:g}",
                         [(f"{metal}.filler", (0, 0) + size)])
        left = fill(left, cell, pitch, origin, 3.2)
    log(f"{metal} fill placed")

# A pass that placed nothing leaves its cell as a second top cell
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell(cell.cell_index())

# No time stamp, so that the same input always gives the same file
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(target, options)
log(f"wrote {target}")
