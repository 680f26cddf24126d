#!/usr/bin/env python3
"""Current per cut in every via array of the supply grid, from the sign-off's static IR analysis."""
import argparse
import collections
import csv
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
    """Metal and cut layers in order, and each cut layer's DC limit in mA per cut."""
    text = read_text(path)
    order, kinds, limits, fixed_vias = [], {}, {}, {}
    for layer in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = layer.groups()
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        kinds[name] = kind.group(1)
        if kind.group(1) == "CUT":
            limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body, re.M)
            limits[name] = float(limit.group(1)) if limit else None
    for via in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = via.groups()
        cuts, current = collections.Counter(), None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current:
                cuts[current] += 1
        cut_layers = [layer for layer in cuts if kinds.get(layer) == "CUT"]
        if len(cut_layers) == 1:
            fixed_vias[name] = (cut_layers[0], cuts[cut_layers[0]], None)
    if not any(limits.values()):
        fail(f"no cut layer with a DC limit in {path}")
    pairs = {}
    for index, name in enumerate(order):
        if kinds[name] == "CUT" and 0 < index < len(order) - 1:
            pairs[(order[index - 1], order[index + 1])] = name
    return limits, pairs, fixed_vias


def statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{section}\b", text, re.M)
    if not start or not end:
        fail(f"no {section} section in the DEF")
    body = text[start.end():end.start()]
    return [item.strip() for item in body.split(";") if item.strip()]


def read_vias(text, units, fixed_vias):
    """Cut layer, cut count and cut-array box (um, about the via's origin) of each via of the DEF."""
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
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            vias[name] = (fields["LAYERS"][0][1], rows * cols, (-width / 2, -height / 2, width / 2, height / 2))
        elif set(fields) == {"RECT"}:
            cuts = collections.defaultdict(list)
            for values in fields["RECT"]:
                numbers = [int(value) / units for value in values[1:] if value not in "()"]
                cuts[values[0]].append(numbers)
            layers = [layer for layer in cuts if layer in LIMITS]
            if len(layers) != 1:
                fail(f"via {name} has no single cut layer")
            boxes = cuts[layers[0]]
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            vias[name] = (layers[0], len(boxes), box)
        else:
            fail(f"unparsed via {name}: {' '.join(sorted(fields))}")
    return vias


def read_arrays(text, units, vias, nets):
    """Every via placed in the special wiring of the nets: net, cut layer, cuts, box in um, via name."""
    arrays = []
    seen = set()
    for item in statements(text, "SPECIALNETS"):
        words = item.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        seen.add(net)
        index, point, routing = 2, None, False
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                if routing:
                    values = words[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    point = (x, y)
                index = close + 1
            elif word == "+":
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER"):
                    routing, point = True, None
                    index += 4
                elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL"):
                    index += 3
                else:
                    fail(f"unparsed special wiring of {net}: + {key}")
            elif word == "NEW":
                routing, point = True, None
                index += 3
            elif routing and word in vias:
                if point is None:
                    fail(f"via {word} of {net} has no location")
                count_x, count_y, step_x, step_y = 1, 1, 0, 0
                if index + 1 < len(words) and words[index + 1] == "DO":
                    count_x, count_y = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]), int(words[index + 7])
                    index += 7
                layer, cuts, box = vias[word]
                for column in range(count_x):
                    for row in range(count_y):
                        x = (point[0] + column * step_x) / units
                        y = (point[1] + row * step_y) / units
                        arrays.append({"net": net, "layer": layer, "cuts": cuts, "via": word, "x": x, "y": y,
                                       "box": (x + box[0], y + box[1], x + box[2], y + box[3]), "amps": 0.0,
                                       "rows": 0})
                index += 1
            else:
                fail(f"unparsed special wiring of {net}: {word}")
    for net in nets:
        if net not in seen:
            fail(f"no special net {net} in the DEF")
    return arrays


def cut_count(cuts):
    return f"{cuts} cut" if cuts == 1 else f"{cuts} cuts"


def cells(box, margin):
    for column in range(int((box[0] - margin) // GRID_UM), int((box[2] + margin) // GRID_UM) + 1):
        for row in range(int((box[1] - margin) // GRID_UM), int((box[3] + margin) // GRID_UM) + 1):
            yield column, row


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def read_currents(path, net, pairs, arrays, offsets):
    """Adds each via current of the analysis to its array; returns the wire segments by layer."""
    index = collections.defaultdict(list)
    for number, array in enumerate(arrays):
        if array["net"] == net:
            for cell in cells(array["box"], MATCH_UM):
                index[(array["layer"], cell)].append(number)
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
                if len(fields) != 7:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{line_number}: unparsed line: {','.join(fields)}")
            if layer0 == layer1:
                segments[layer0].append((x0, y0, x1, y1, amps))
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
                fail(f"{path}:{line_number}: {layer} via at ({x0:.3f}, {y0:.3f}) matches no array of {net} in the DEF")
            arrays[best[1]]["amps"] += amps
            arrays[best[1]]["rows"] += 1
            offsets[layer] = max(offsets[layer], best[2])
            vias += 1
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
            fail(f"{array['net']} {array['layer']} array at ({array['x']:.3f}, {array['y']:.3f}) has no via and no "
                 f"{upper_layer(array['layer'])} wire in the analysis")
        array["amps"] = sum(segments[number][4] for number in meeting)
        array["bounded"] = True


def main():
    build = os.environ.get("BUILD", "build")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(build, "pnr", "final.def"))
    parser.add_argument("--ir", default=os.path.join(build, "signoff", "thrush_sdd", "ir"),
                        help="folder with NET.current.csv")
    parser.add_argument("--tech-lef", default=os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    global LIMITS
    LIMITS, pairs, fixed_vias = read_tech_lef(args.tech_lef)
    upper = {cut: top for (bottom, top), cut in pairs.items()}
    text = read_text(args.def_file)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("no UNITS DISTANCE MICRONS in the DEF")
    vias = read_vias(text, int(units.group(1)), fixed_vias)
    arrays = read_arrays(text, int(units.group(1)), vias, args.nets)
    del text
    print(f"check_via_current: {len(arrays)} via arrays of {' '.join(args.nets)} in {args.def_file}")

    offsets = collections.defaultdict(float)
    for net in args.nets:
        path = os.path.join(args.ir, f"{net}.current.csv")
        segments, count = read_currents(path, net, pairs, arrays, offsets)
        print(f"check_via_current: {path}: {count} vias")
        missing = [array for array in arrays if array["net"] == net and array["rows"] == 0]
        for layer in sorted({array["layer"] for array in missing}):
            bound_by_segments([array for array in missing if array["layer"] == layer], segments[upper[layer]],
                              lambda cut: upper[cut])

    misses = 0
    for layer in sorted(LIMITS, key=lambda name: list(upper).index(name) if name in upper else -1):
        chosen = [array for array in arrays if array["layer"] == layer]
        if not chosen:
            continue
        limit = LIMITS[layer]
        if limit is None:
            fail(f"{len(chosen)} arrays on {layer}, which has no DCCURRENTDENSITY in {args.tech_lef}")
        for array in chosen:
            array["per_cut"] = 1000.0 * array["amps"] / array["cuts"]
        worst = max(chosen, key=lambda array: array["per_cut"])
        over = [array for array in chosen if array["per_cut"] > limit]
        bounded = sum(1 for array in chosen if array.get("bounded"))
        print(f"check_via_current: {layer}: {len(chosen)} arrays ({bounded} bounded by their wires, nodes up to "
              f"{offsets[layer]:.2f} um off the cuts), worst "
              f"{worst['per_cut']:.4f} mA per cut against {limit:g}, {worst['net']} ({worst['x']:.3f}, {worst['y']:.3f}) "
              f"{worst['via']}, {cut_count(worst['cuts'])} carrying {1000.0 * worst['amps']:.4f} mA")
        for array in sorted(over, key=lambda array: -array["per_cut"])[:10]:
            print(f"check_via_current: {layer} over {limit:g} mA: {array['per_cut']:.4f} mA per cut, {array['net']} "
                  f"({array['x']:.3f}, {array['y']:.3f}) {array['via']}, {cut_count(array['cuts'])}")
        misses += len(over)

    if misses:
        print(f"check_via_current: FAIL, {misses} of {len(arrays)} arrays over the limit")
        sys.exit(1)
    print("check_via_current: PASS")


if __name__ == "__main__":
    main()
