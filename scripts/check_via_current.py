#!/usr/bin/env python3
"""Current density of every supply-grid wire and via array, from the sign-off's static IR analysis."""
import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]

# The analysis puts its nodes on each layer's own grid, so a via's nodes can lie a few microns off
# its cuts (up to 4.5 um in run 008, at TopVia1 and TopVia2 arrays). A via of the analysis goes to
# the array nearest to both of its nodes, if neither node lies farther than this from it.
MATCH_UM = 6.0
GRID_UM = 20.0

# Wire nodes of the analysis lie on their metal, so this only absorbs the csv's rounding.
NODE_UM = 0.01

# The specification judges the grid at 1.25 times the worse load, as for the IR drop, and the
# analysis reports the load itself.
LOAD_FACTOR = 1.25

# The kit rates its limits for less than 0.01% failures in 11 years at 105 C (SG13G2 Process
# Specification, Rev. 1.2, section 2.15 "Maximum Current Densities" and note A.v). Neither the kit's
# documents nor the technology LEF give a derating to the 125 C of our specification, or the
# activation energy and current exponent of Black's equation. We assume Ea = 0.9 eV and n = 2, values
# from the published literature for aluminium interconnect: equal lifetime at 125 C then allows
# exp(-(Ea/nk)(1/378.15 K - 1/398.15 K)) = 0.4997 of the rated current, taken as one half. With
# n = 1 it would be 0.2497, which this factor does not cover.
DERATING = 0.5
RATING = f"allowed current at 125 C = rated (105 C) limit x {DERATING:g}, from Black's equation with Ea 0.9 eV, n 2"

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def fail(message):
    print(f"check_via_current: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_tech_lef(path):
    """Layer order and kinds, DC limits (mA per cut, mA per um of width) and the fixed vias."""
    text = read_text(path)
    order, kinds, limits, fixed_vias = [], {}, {}, {}
    for layer in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = layer.groups()
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        kinds[name] = kind.group(1)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body, re.M)
        limits[name] = float(limit.group(1)) if limit else None
    for via in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = via.groups()
        rects, current = collections.defaultdict(list), None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current:
                rects[current].append(tuple(float(value) for value in words[1:5]))
        cut_layers = [layer for layer in rects if kinds.get(layer) == "CUT"]
        if len(cut_layers) == 1:
            fixed_vias[name] = via_shapes(cut_layers[0], rects, kinds)
    if not any(limits[name] for name in order if kinds[name] == "CUT"):
        fail(f"no cut layer with a DC limit in {path}")
    if not any(limits[name] for name in order if kinds[name] == "ROUTING"):
        fail(f"no routing layer with a DC limit in {path}")
    pairs = {}
    for index, name in enumerate(order):
        if kinds[name] == "CUT" and 0 < index < len(order) - 1:
            pairs[(order[index - 1], order[index + 1])] = name
    return kinds, limits, pairs, fixed_vias


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def via_shapes(cut_layer, rects, kinds):
    """Cut layer, cut count, cut box and the metal boxes of a via drawn as rectangles."""
    metals = [(layer, box) for layer, boxes in rects.items() if kinds.get(layer) == "ROUTING" for box in boxes]
    return cut_layer, len(rects[cut_layer]), bounding(rects[cut_layer]), metals


def statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{section}\b", text, re.M)
    if not start or not end:
        fail(f"no {section} section in the DEF")
    body = text[start.end():end.start()]
    return [item.strip() for item in body.split(";") if item.strip()]


def read_vias(text, units, kinds, fixed_vias):
    """Cut layer, cut count, cut box and metal boxes (um, about the via's origin) of each via of the DEF."""
    vias = dict(fixed_vias)
    for item in statements(text, "VIAS"):
        words = item.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            fail(f"unparsed VIAS entry: {item[:80]}")
        name = words[1]
        fields = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                fail(f"unparsed VIAS entry: {item[:80]}")
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields.setdefault(key, []).append(values)
        if "VIARULE" in fields:
            unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
            if unknown or not {"CUTSIZE", "LAYERS", "CUTSPACING"} <= set(fields):
                fail(f"unparsed via {name}: {' '.join(sorted(unknown)) or 'missing CUTSIZE, LAYERS or CUTSPACING'}")
            cut_x, cut_y = (int(value) / units for value in fields["CUTSIZE"][0])
            space_x, space_y = (int(value) / units for value in fields["CUTSPACING"][0])
            rows, cols = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            bottom, cut_layer, top = fields["LAYERS"][0]
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            box = (-width / 2, -height / 2, width / 2, height / 2)
            enclosure = [int(value) / units for value in fields.get("ENCLOSURE", [["0", "0", "0", "0"]])[0]]
            metals = [(bottom, (box[0] - enclosure[0], box[1] - enclosure[1], box[2] + enclosure[0], box[3] + enclosure[1])),
                      (top, (box[0] - enclosure[2], box[1] - enclosure[3], box[2] + enclosure[2], box[3] + enclosure[3]))]
            vias[name] = (cut_layer, rows * cols, box, metals)
        elif set(fields) == {"RECT"}:
            rects = collections.defaultdict(list)
            for values in fields["RECT"]:
                numbers = [int(value) / units for value in values[1:] if value not in "()"]
                rects[values[0]].append(tuple(numbers))
            layers = [layer for layer in rects if kinds.get(layer) == "CUT"]
            if len(layers) != 1:
                fail(f"via {name} has no single cut layer")
            vias[name] = via_shapes(layers[0], rects, kinds)
        else:
            fail(f"unparsed via {name}: {' '.join(sorted(fields))}")
    return vias


def wire_box(start, end, width, units):
    """Box in um of a special wire between two points, with flush ends unless the points extend them."""
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    half = width / 2
    ext0, ext1 = ext0 or 0, ext1 or 0
    if y0 == y1:
        if x0 > x1:
            (x0, ext0), (x1, ext1) = (x1, ext1), (x0, ext0)
        box = (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
    elif x0 == x1:
        if y0 > y1:
            (y0, ext0), (y1, ext1) = (y1, ext1), (y0, ext0)
        box = (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
    else:
        return None
    return tuple(value / units for value in box)


def read_special_wiring(text, units, vias, nets):
    """Every via array and metal box of the nets' special wiring."""
    arrays, metals = [], collections.defaultdict(list)
    seen = set()
    for item in statements(text, "SPECIALNETS"):
        words = item.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        seen.add(net)
        index, point, routing, layer, width, after_via = 2, None, False, None, 0, False
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                if routing:
                    values = words[index + 1:close]
                    if after_via or len(values) not in (2, 3):
                        fail(f"unparsed special wiring of {net}: ( {' '.join(values)} )")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) == 3 else None
                    if point is not None and width > 0:
                        box = wire_box(point, (x, y, ext), width, units)
                        if box is None:
                            fail(f"{net} {layer} wire from ({point[0] / units}, {point[1] / units}) is not on an axis")
                        metals[(net, layer)].append((width / units, box))
                    point = (x, y, ext)
                index = close + 1
            elif word == "+":
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER"):
                    routing, point, after_via = True, None, False
                    layer, width = words[index + 2], int(words[index + 3])
                    index += 4
                elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL"):
                    index += 3
                else:
                    fail(f"unparsed special wiring of {net}: + {key}")
            elif word == "NEW":
                routing, point, after_via = True, None, False
                layer, width = words[index + 1], int(words[index + 2])
                index += 3
            elif routing and word in vias:
                if point is None:
                    fail(f"via {word} of {net} has no location")
                count_x, count_y, step_x, step_y = 1, 1, 0, 0
                if index + 1 < len(words) and words[index + 1] == "DO":
                    count_x, count_y = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]), int(words[index + 7])
                    index += 7
                cut_layer, cuts, box, via_metals = vias[word]
                for column in range(count_x):
                    for row in range(count_y):
                        x = (point[0] + column * step_x) / units
                        y = (point[1] + row * step_y) / units
                        arrays.append({"net": net, "layer": cut_layer, "cuts": cuts, "via": word, "x": x, "y": y,
                                       "box": (x + box[0], y + box[1], x + box[2], y + box[3]), "amps": 0.0,
                                       "rows": 0})
                        for metal, rect in via_metals:
                            metals[(net, metal)].append((min(rect[2] - rect[0], rect[3] - rect[1]),
                                                         (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                after_via = True
                index += 1
            else:
                fail(f"unparsed special wiring of {net}: {word}")
    for net in nets:
        if net not in seen:
            fail(f"no special net {net} in the DEF")
    return arrays, metals


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", read_text(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes


def read_instances(text, units, sizes):
    """Placed box of every instance, and the masters whose size no LEF gave."""
    boxes, unknown = [], collections.Counter()
    for item in statements(text, "COMPONENTS"):
        words = item.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            fail(f"unparsed COMPONENTS entry: {item[:80]}")
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 3]) / units, int(words[index + 4]) / units, words[index + 6]
                if orientation not in ORIENTATIONS:
                    fail(f"unparsed COMPONENTS entry: {item[:80]}")
                if words[2] not in sizes:
                    unknown[words[2]] += 1
                    break
                width, height = sizes[words[2]]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((words[1], (x, y, x + width, y + height)))
                break
    return boxes, unknown


def cells(box, margin):
    for column in range(int((box[0] - margin) // GRID_UM), int((box[2] + margin) // GRID_UM) + 1):
        for row in range(int((box[1] - margin) // GRID_UM), int((box[3] + margin) // GRID_UM) + 1):
            yield column, row


def grid_index(boxes, margin):
    index = collections.defaultdict(list)
    for number, box in enumerate(boxes):
        for cell in cells(box, margin):
            index[cell].append(number)
    return index


def holders(index, boxes, x, y, margin):
    cell = (int(x // GRID_UM), int(y // GRID_UM))
    return [number for number in index.get(cell, []) if boxes[number][0] - margin <= x <= boxes[number][2] + margin
            and boxes[number][1] - margin <= y <= boxes[number][3] + margin]


def cover(index, boxes, x0, y0, x1, y1):
    """Shapes that together cover an axis-parallel segment, or nothing if they leave a gap."""
    if x0 != x1 and y0 != y1:
        return []
    axis = 0 if y0 == y1 else 1
    line = (y0, x0)[axis]
    low, high = sorted(((x0, x1), (y0, y1))[axis])
    found = set()
    for cell in cells((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), NODE_UM):
        for number in index.get(cell, []):
            box = boxes[number]
            if box[1 - axis] - NODE_UM <= line <= box[3 - axis] + NODE_UM and box[axis] <= high + NODE_UM \
                    and box[axis + 2] >= low - NODE_UM:
                found.add(number)
    reach = low
    for number in sorted(found, key=lambda number: boxes[number][axis]):
        if boxes[number][axis] > reach + NODE_UM:
            return []
        reach = max(reach, boxes[number][axis + 2])
    return found if reach >= high - NODE_UM else []


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def cut_count(cuts):
    return f"{cuts} cut" if cuts == 1 else f"{cuts} cuts"


def bound(array):
    return ", a bound from the wires that meet it" if array.get("bounded") else ""


def point(x, y):
    return f"({x:.3f}, {y:.3f})"


def read_currents(path, net, pairs, kinds, arrays, metals, instances, offsets, wires, pins):
    """Adds each via current of the analysis to its array and judges each wire segment's width."""
    index = collections.defaultdict(list)
    for number, array in enumerate(arrays):
        if array["net"] == net:
            for cell in cells(array["box"], MATCH_UM):
                index[(array["layer"], cell)].append(number)
    shapes = {layer: [box for _, box in found] for (owner, layer), found in metals.items() if owner == net}
    shape_index = {layer: grid_index(boxes, NODE_UM) for layer, boxes in shapes.items()}
    instance_boxes = [box for _, box in instances]
    instance_index = grid_index(instance_boxes, NODE_UM)
    segments = collections.defaultdict(list)
    vias = 0
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path}: unexpected header")
        for line_number, fields in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = (fields[0], float(fields[1]), float(fields[2]), fields[3],
                                                        float(fields[4]), float(fields[5]), abs(float(fields[6])))
                if len(fields) != 7 or not all(map(math.isfinite, (x0, y0, x1, y1, amps))):
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{line_number}: unparsed line: {','.join(fields)}")
            amps *= LOAD_FACTOR
            if layer0 == layer1:
                if kinds.get(layer0) != "ROUTING":
                    fail(f"{path}:{line_number}: {layer0} is no routing layer of the technology LEF")
                segments[layer0].append((x0, y0, x1, y1, amps))
                boxes, found = shapes.get(layer0, []), shape_index.get(layer0, {})
                ends = [holders(found, boxes, x, y, NODE_UM) for x, y in ((x0, y0), (x1, y1))]
                widths = metals.get((net, layer0), [])
                both = set(ends[0]) & set(ends[1])
                if both:
                    width = max(widths[number][0] for number in both)
                    wires.append((1000.0 * amps / width, width, amps, net, layer0, x0, y0, x1, y1, False))
                    continue
                if ends[0] and ends[1]:
                    # The nodes lie on different shapes, so the narrowest shape along the way is taken.
                    covering = cover(found, boxes, x0, y0, x1, y1)
                    if covering:
                        width = min(widths[number][0] for number in covering)
                        wires.append((1000.0 * amps / width, width, amps, net, layer0, x0, y0, x1, y1, True))
                        continue
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                ends.append(holders(found, boxes, *middle, NODE_UM))
                for (x, y), end in zip(((x0, y0), (x1, y1), middle), ends):
                    if not end and not holders(instance_index, instance_boxes, x, y, NODE_UM):
                        fail(f"{path}:{line_number}: {layer0} node {point(x, y)} lies on no wire or via of {net} "
                             f"in the DEF and in no instance")
                pins.append((amps, net, layer0, x0, y0, x1, y1))
                continue
            layer = pairs.get((layer0, layer1)) or pairs.get((layer1, layer0))
            if layer is None:
                fail(f"{path}:{line_number}: no cut layer between {layer0} and {layer1}")
            best = None
            for x, y in ((x0, y0), (x1, y1)):
                for number in index.get((layer, (int(x // GRID_UM), int(y // GRID_UM))), []):
                    box = arrays[number]["box"]
                    gaps = (distance(box, x0, y0), distance(box, x1, y1))
                    if max(gaps) <= MATCH_UM and (best is None or sum(gaps) < best[0]):
                        best = (sum(gaps), number, max(gaps))
            if best is None:
                fail(f"{path}:{line_number}: {layer} via at {point(x0, y0)} matches no array of {net} in the DEF")
            arrays[best[1]]["amps"] += amps
            arrays[best[1]]["rows"] += 1
            offsets[layer] = max(offsets[layer], best[2])
            vias += 1
    if not segments:
        fail(f"{path}: no wire segments")
    return segments, vias


def bound_by_segments(arrays, segments, upper_layer):
    """Arrays without a via of the analysis: the wire currents that meet the array on its upper metal."""
    index = collections.defaultdict(list)
    for number, segment in enumerate(segments):
        for x, y in (segment[:2], segment[2:4]):
            index[(int(x // GRID_UM), int(y // GRID_UM))].append(number)
    for array in arrays:
        meeting = set()
        for cell in cells(array["box"], MATCH_UM):
            for number in index.get(cell, []):
                x0, y0, x1, y1, _ = segments[number]
                if min(distance(array["box"], x0, y0), distance(array["box"], x1, y1)) <= MATCH_UM:
                    meeting.add(number)
        if not meeting:
            fail(f"{array['net']} {array['layer']} array at {point(array['x'], array['y'])} has no via and no "
                 f"{upper_layer(array['layer'])} wire in the analysis")
        array["amps"] = sum(segments[number][4] for number in meeting)
        array["bounded"] = True


def read_run(ir_folder, def_file, corner):
    """The corner and load of the analysis, from the run's report, which must be of this DEF."""
    path = os.path.join(os.path.dirname(os.path.normpath(ir_folder)), "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        total = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        drops = [item["text"] for item in report["checks"]["ir"]["items"]]
    except (OSError, ValueError, KeyError, StopIteration, TypeError):
        fail(f"cannot read the power total and the IR check from {path}")
    found = re.search(r"corner (\S+)$", total)
    if not found:
        fail(f"{path}: no corner in the power total: {total}")
    if corner and found.group(1) != corner:
        fail(f"{path}: the analysis ran at {found.group(1)}, not at {corner}")
    # The run's report lists the DEF only when the configuration names it inside the project, so
    # the run's own copy of the layout counts as well.
    known = {value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    copy = os.path.join(os.path.dirname(path), "layout", "final.def")
    if os.path.exists(copy):
        known.add(sha256(copy))
    if not known:
        fail(f"{path}: the run names no DEF and holds no copy of its layout")
    if sha256(def_file) not in known:
        fail(f"the analysis in {os.path.dirname(path)} did not read {def_file} (no DEF of that SHA-256)")
    return total, drops


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def main():
    build = os.environ.get("BUILD", "build")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(build, "pnr", "final.def"))
    parser.add_argument("--ir", default=os.path.join(build, "signoff", "thrush_sdd", "ir"),
                        help="folder with NET.current.csv, in a sign-off run folder with its report.json")
    parser.add_argument("--corner", help="corner that the analysis must have run at")
    parser.add_argument("--tech-lef", default=os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs with the size of every placed cell")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-scale", type=float, default=DERATING,
                        help=f"allowed fraction of each rated limit (default {DERATING:g})")
    args = parser.parse_args()

    total, drops = read_run(args.ir, args.def_file, args.corner)
    kinds, rated, pairs, fixed_vias = read_tech_lef(args.tech_lef)
    limits = {layer: None if limit is None else limit * args.limit_scale for layer, limit in rated.items()}
    upper = {cut: top for (bottom, top), cut in pairs.items()}
    sizes = read_cell_sizes(args.cell_lefs)
    text = read_text(args.def_file)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("no UNITS DISTANCE MICRONS in the DEF")
    vias = read_vias(text, int(units.group(1)), kinds, fixed_vias)
    arrays, metals = read_special_wiring(text, int(units.group(1)), vias, args.nets)
    instances, unknown = read_instances(text, int(units.group(1)), sizes)
    del text
    print(f"check_via_current: {len(arrays)} via arrays and "
          f"{sum(len(found) for found in metals.values())} metal shapes of {' '.join(args.nets)} in {args.def_file}")
    print(f"check_via_current: currents of {args.ir}: {total}, times {LOAD_FACTOR:g} for the specification's "
          f"margin on the worse load")
    print(f"check_via_current: drop in that run: {'; '.join(drops)}")
    if args.limit_scale == DERATING:
        reason = RATING
    else:
        reason = f"allowed current at 125 C = rated (105 C) limit x {args.limit_scale:g}, as given"
    print(f"check_via_current: limits: the technology LEF's DCCURRENTDENSITY, {reason}")
    if unknown:
        print(f"check_via_current: {sum(unknown.values())} instances of {len(unknown)} masters without a size in "
              f"the cell LEFs ({', '.join(sorted(unknown)[:5])}); analysis nodes in them will fail")

    offsets = collections.defaultdict(float)
    wires, pins = [], []
    for net in args.nets:
        path = os.path.join(args.ir, f"{net}.current.csv")
        count = len(wires)
        segments, via_count = read_currents(path, net, pairs, kinds, arrays, metals, instances, offsets, wires, pins)
        print(f"check_via_current: {path}: {via_count} vias, {len(wires) - count} grid wire segments")
        missing = [array for array in arrays if array["net"] == net and array["rows"] == 0]
        for layer in sorted({array["layer"] for array in missing}):
            bound_by_segments([array for array in missing if array["layer"] == layer], segments[upper[layer]],
                              lambda cut: upper[cut])

    bounded = [array for array in arrays if array.get("bounded")]
    print(f"check_via_current: {len(bounded)} via arrays have no via of the analysis and are bounded by the "
          f"wires that meet them")
    for array in sorted(bounded, key=lambda array: -array["amps"] / array["cuts"])[:10]:
        print(f"check_via_current: bounded: {array['layer']} {array['net']} {point(array['x'], array['y'])} "
              f"{array['via']}, {cut_count(array['cuts'])}, {1000.0 * array['amps']:.4f} mA")

    misses = 0
    worst_wire, worst_via = None, None
    routing = [layer for layer in limits if kinds[layer] == "ROUTING"]
    for layer in routing:
        chosen = [wire for wire in wires if wire[4] == layer]
        if not chosen:
            continue
        limit = limits[layer]
        if limit is None:
            fail(f"{len(chosen)} grid wire segments on {layer}, which has no DCCURRENTDENSITY in {args.tech_lef}")
        worst = max(chosen, key=lambda wire: wire[0])
        over = sorted((wire for wire in chosen if wire[0] > limit), key=lambda wire: -wire[0])
        bridges = sum(1 for wire in chosen if wire[9])
        print(f"check_via_current: {layer}: {len(chosen)} wire segments ({bridges} across two shapes), worst "
              f"{worst[0]:.4f} mA/um against {limit:g} mA/um allowed ({100 * worst[0] / limit:.1f}%, "
              f"{100 * worst[0] / rated[layer]:.1f}% of rated), {1000 * worst[2]:.4f} mA "
              f"in {worst[1]:.3f} um, {worst[3]} {point(*worst[5:7])} to {point(*worst[7:9])}")
        for wire in over[:10]:
            print(f"check_via_current: {layer} over {limit:g} mA/um allowed: {wire[0]:.4f} mA/um, "
                  f"{1000 * wire[2]:.4f} mA in {wire[1]:.3f} um, {wire[3]} {point(*wire[5:7])} to {point(*wire[7:9])}")
        misses += len(over)
        if worst_wire is None or worst[0] / limit > worst_wire[0]:
            worst_wire = (worst[0] / limit, limit, rated[layer], worst)
        left = [pin for pin in pins if pin[2] == layer]
        if left:
            top = max(left)
            print(f"check_via_current: {layer}: {len(left)} segments reach into cell, macro or pad pins and are not "
                  f"judged, largest {1000 * top[0]:.4f} mA, {top[1]} {point(*top[3:5])} to {point(*top[5:7])}")

    for layer in (name for name in limits if kinds[name] == "CUT"):
        chosen = [array for array in arrays if array["layer"] == layer]
        if not chosen:
            continue
        limit = limits[layer]
        if limit is None:
            fail(f"{len(chosen)} arrays on {layer}, which has no DCCURRENTDENSITY in {args.tech_lef}")
        for array in chosen:
            array["per_cut"] = 1000.0 * array["amps"] / array["cuts"]
        worst = max(chosen, key=lambda array: array["per_cut"])
        over = [array for array in chosen if array["per_cut"] > limit]
        bounded = sum(1 for array in chosen if array.get("bounded"))
        print(f"check_via_current: {layer}: {len(chosen)} arrays ({bounded} bounded by their wires, nodes up to "
              f"{offsets[layer]:.2f} um off the cuts), worst {worst['per_cut']:.4f} mA per cut against {limit:g} "
              f"allowed ({100 * worst['per_cut'] / limit:.1f}%, {100 * worst['per_cut'] / rated[layer]:.1f}% of "
              f"rated), {worst['net']} {point(worst['x'], worst['y'])} "
              f"{worst['via']}, {cut_count(worst['cuts'])} carrying {1000.0 * worst['amps']:.4f} mA{bound(worst)}")
        for array in sorted(over, key=lambda array: -array["per_cut"])[:10]:
            print(f"check_via_current: {layer} over {limit:g} mA allowed: {array['per_cut']:.4f} mA per cut, "
                  f"{array['net']} {point(array['x'], array['y'])} {array['via']}, {cut_count(array['cuts'])}")
        misses += len(over)
        if worst_via is None or worst["per_cut"] / limit > worst_via[0]:
            worst_via = (worst["per_cut"] / limit, limit, rated[layer], worst)

    if worst_wire is None or worst_via is None:
        fail("no grid wire or no via array was judged")
    ratio, limit, full, wire = worst_wire
    print(f"check_via_current: worst wire: {wire[4]} {wire[3]} {point(*wire[5:7])} to {point(*wire[7:9])}, "
          f"{wire[0]:.4f} mA/um, {100 * wire[0] / full:.1f}% of the rated {full:g} mA/um, {100 * ratio:.1f}% of "
          f"the allowed {limit:g} mA/um")
    ratio, limit, full, array = worst_via
    print(f"check_via_current: worst via: {array['layer']} {array['net']} {point(array['x'], array['y'])} "
          f"{array['via']}, {cut_count(array['cuts'])}, {array['per_cut']:.4f} mA per cut, "
          f"{100 * array['per_cut'] / full:.1f}% of the rated {full:g} mA, {100 * ratio:.1f}% of the allowed "
          f"{limit:g} mA{bound(array)}")
    if misses:
        print(f"check_via_current: FAIL, {misses} over the allowed limit, of {len(wires)} wire segments and "
              f"{len(arrays)} via arrays")
        sys.exit(1)
    print("check_via_current: PASS")


if __name__ == "__main__":
    main()
