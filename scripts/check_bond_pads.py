#!/usr/bin/env python3
"""Bond pads of the pad ring and the kit's pad rules on the flattened final GDS."""
import argparse
import collections
import json
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BOND_PAD = "bondpad_70x70"
PAD_PREFIX = "sg13g2_IOPad"
RING_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
KNOWN = "kit bond pad against kit I/O cell"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ACTIV = ["Activ.drawing", "Activ.filler"]
TOP_METAL2 = ["TopMetal2.drawing", "TopMetal2.pin", "TopMetal2.filler"]
METAL_LAYERS = {metal: [f"{metal}.drawing", f"{metal}.pin"] for metal in METALS}
OTHER_LAYERS = ["Passiv.drawing", "dfpad.drawing", "TopVia2.drawing", "EdgeSeal.drawing", "EdgeSeal.boundary"]
RULES = ("Pad.d", "Pad.dR", "Pad.bR", "Pad.d1R", "Pad.fR")
TOLERANCE = 0.001

started = time.time()
misses = []
dbu = 0.001


def say(text):
    print(f"check_bond_pads: {text}", flush=True)


def miss(text):
    misses.append(text)
    say(f"MISS {text}")


def give_up(text):
    say(text)
    say("FAIL (1 misses)")
    sys.exit(1)


def units(microns):
    return int(round(microns / dbu))


def um(value):
    return value * dbu


def where(box):
    centre = box.center()
    return f"({um(centre.x):.3f}, {um(centre.y):.3f})"


def corners(box):
    return f"{um(box.left):.3f},{um(box.bottom):.3f} {um(box.right):.3f},{um(box.top):.3f}"


def label(pad):
    return " ".join(part for part in (pad["cell"], pad["name"], "at", where(pad["box"])) if part)


def kit_files(pdk_root):
    tech = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech")
    layers = {}
    for node in ElementTree.parse(os.path.join(tech, "sg13g2.lyp")).getroot().iter("properties"):
        name, spec = node.findtext("name"), node.findtext("source")
        if name and spec and "/" in spec:
            layer, datatype = spec.split("@")[0].split("/")
            layers[name] = (int(layer), int(datatype))
    with open(os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")) as handle:
        rules = json.load(handle)["drc_rules"]
    return layers, rules


def bond_pins(lef_path):
    # The bond pin is the TopMetal2 port strip on the cell's outer edge (y = 0 in the LEF), whichever
    # pin owns it: pad on signal pads, the supply itself on supply pads.
    strips = collections.defaultdict(list)
    macro = pin = layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro, pin = words[1], None
            elif key == "PIN":
                pin = words[1]
            elif key == "OBS" or (key == "END" and len(words) > 1 and words[1] == pin):
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin and layer == "TopMetal2":
                left, bottom, right, top = (float(word) for word in words[1:5])
                if min(bottom, top) == 0.0 and abs(top - bottom) < abs(right - left):
                    strips[macro].append((pin, db.DBox(left, bottom, right, top)))
    return strips


class Flat:
    def __init__(self, path, kit_layers, names):
        # Only the layers that are measured are read, so that a full chip with fill stays small.
        options = db.LoadLayoutOptions()
        layer_map = db.LayerMap()
        for number, name in enumerate(names):
            info = db.LayerInfo(*kit_layers[name])
            layer_map.map(info, number, info)
        options.layer_map = layer_map
        options.create_other_layers = False
        self.layout = db.Layout()
        self.layout.read(path, options)
        self.top = None
        self.indexes = {}
        for name in names:
            index = self.layout.find_layer(db.LayerInfo(*kit_layers[name]))
            if index is not None:
                self.indexes[name] = index

    def region(self, names, window=None, cell=None):
        # Flat shapes of the top cell, or of one cell in its own frame, whole where they touch the window
        region = db.Region()
        for name in names:
            index = self.indexes.get(name)
            if index is None:
                continue
            if cell is not None:
                region.insert(cell.begin_shapes_rec(index))
            elif window is None:
                region.insert(self.top.begin_shapes_rec(index))
            else:
                region.insert(db.RecursiveShapeIterator(self.layout, self.top, index, window, False))
        return region

    def shapes(self, names, window):
        # (polygon, instance path) of every shape that touches the window
        for name in names:
            index = self.indexes.get(name)
            if index is None:
                continue
            iterator = db.RecursiveShapeIterator(self.layout, self.top, index, window, False)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_polygon() or shape.is_box() or shape.is_path():
                    yield shape.polygon.transformed(iterator.trans()), iterator.path()
                iterator.next()


def distance(first, second, reach):
    # Smallest Euclidean distance between two regions in dbu, None when it is reach or more
    if not (first & second).is_empty():
        return 0
    pairs = first.separation_check(second, reach, metrics=db.Region.Euclidian)
    if pairs.is_empty():
        return None
    return min(pair.distance() for pair in pairs.each())


def side_of(trans):
    # The LEF's y = 0 edge of an I/O cell faces the die edge.
    vector = trans * db.Vector(0, -1000)
    if abs(vector.x) > abs(vector.y):
        return "E" if vector.x > 0 else "W"
    return "N" if vector.y > 0 else "S"


def edge_distance(box, die, side):
    centre = box.center()
    return {"S": centre.y - die.bottom, "N": die.top - centre.y,
            "W": centre.x - die.left, "E": die.right - centre.x}[side]


def verdict(failed, listed=None):
    if listed is None:
        return f"{failed} misses" if failed else "pass"
    return f"{failed} misses, {listed} listed" if failed else f"{listed} listed"


def read_inputs(arguments):
    global dbu
    if not arguments.pdk_root:
        give_up("PDK_ROOT is not set")
    try:
        kit_layers, rules = kit_files(arguments.pdk_root)
    except (OSError, ElementTree.ParseError, ValueError, KeyError) as error:
        give_up(f"cannot read the kit's layer table or rule values: {error}")
    lef_path = arguments.io_lef or os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_io", "lef",
                                               "sg13g2_io.lef")
    try:
        strips = bond_pins(lef_path)
    except OSError as error:
        give_up(f"cannot read {lef_path}: {error}")
    try:
        limit = {rule: float(rules[rule.replace(".", "_")]) for rule in RULES}
    except (KeyError, ValueError) as error:
        give_up(f"no rule value {error} in the kit's rule table")
    names = ACTIV + TOP_METAL2 + [name for metal in METALS for name in METAL_LAYERS[metal]] + OTHER_LAYERS
    names = list(dict.fromkeys(names))
    unknown = [name for name in names if name not in kit_layers]
    if unknown:
        give_up(f"no {', '.join(unknown)} in the kit's layer table")

    try:
        flat = Flat(arguments.gds, kit_layers, names)
    except Exception as error:
        give_up(f"cannot read {arguments.gds}: {error}")
    layout = flat.layout
    if arguments.top:
        flat.top = layout.cell(arguments.top)
        if flat.top is None:
            give_up(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            give_up(f"{len(tops)} top cells in {arguments.gds}, name one with --top")
        flat.top = tops[0]
    dbu = layout.dbu
    say(f"read {arguments.gds}, top cell {flat.top.name} ({time.time() - started:.0f} s)")
    return flat, strips, limit, lef_path


def seal_ring(flat):
    # The die edge is the seal ring's boundary, and its inner edge the largest hole of the merged EdgeSeal.
    boundary = flat.region(["EdgeSeal.boundary"])
    if boundary.is_empty():
        give_up("no EdgeSeal.boundary shapes: the die edge is unknown")
    die = boundary.bbox()
    seal = flat.region(["EdgeSeal.drawing"]).merged()
    holes = [db.Polygon(list(polygon.each_point_hole(hole))) for polygon in seal.each()
             for hole in range(polygon.holes())]
    if not holes:
        miss("no merged EdgeSeal.drawing ring with an inner edge, the seal ring tests and Pad.d and Pad.dR "
             "not measured")
        say(f"die {um(die.width()):.3f} x {um(die.height()):.3f} um")
        return die, seal, None
    inside = db.Region(max(holes, key=lambda polygon: polygon.area()))
    inner = inside.bbox()
    reach = min(inner.left - die.left, inner.bottom - die.bottom, die.right - inner.right, die.top - inner.top)
    say(f"die {um(die.width()):.3f} x {um(die.height()):.3f} um, seal ring inner edge {um(reach):.3f} um "
        f"from the die edge")
    return die, seal, inside


def bond_pad_cell(flat):
    # The cell's TopMetal2 is its outline, and its own TopVia2 under its opening is the count that a
    # placed bond pad is held to.
    cell = flat.layout.cell(BOND_PAD)
    if cell is None:
        return None, None
    outline = flat.region(["TopMetal2.drawing"], cell=cell).bbox()
    openings = flat.region(["Passiv.drawing"], cell=cell).merged()
    if outline.empty() or openings.count() != 1:
        give_up(f"{BOND_PAD} has {openings.count()} passivation openings and "
                f"{'no' if outline.empty() else 'a'} TopMetal2 outline")
    opening = openings.bbox()
    local = {
        "outline": outline,
        "inset": min(opening.left - outline.left, opening.bottom - outline.bottom,
                     outline.right - opening.right, outline.top - opening.top),
        "vias": flat.region(["TopVia2.drawing"], cell=cell).interacting(openings).count(),
    }
    say(f"{BOND_PAD}: {um(outline.width()):.3f} x {um(outline.height()):.3f} um, opening "
        f"{um(opening.width()):.3f} x {um(opening.height()):.3f} um inset {um(local['inset']):.3f} um, "
        f"{local['vias']} TopVia2 under the opening")
    return cell, local


def pad_ring(flat, strips, lef_path, required):
    pads, others = [], []
    for instance in flat.top.each_inst():
        name = instance.cell.name
        if not name.startswith(RING_PREFIXES):
            continue
        instance_name = instance.property(1)
        for trans in instance.cell_inst.each_cplx_trans():
            box = trans * instance.cell.bbox()
            if name.startswith(PAD_PREFIX):
                pads.append({"cell": name, "name": "" if instance_name is None else str(instance_name),
                             "trans": trans, "box": box, "side": side_of(trans), "bond_pads": []})
            else:
                others.append((name, box))
    counts = collections.Counter(pad["cell"] for pad in pads)
    supplies = {name: count for name, count in counts.items()
                if any(pin != "pad" for pin, _ in strips.get(name, []))}
    signals = sum(count for name, count in counts.items() if name not in supplies)
    say(f"{len(pads)} pad cells: {signals} signal, "
        + ", ".join(f"{count} {name}" for name, count in sorted(supplies.items())))
    if len(pads) != required:
        miss(f"{len(pads)} pad cells in the top cell, {required} required")

    # Bond pins from the LEF, each held against the cell's own TopMetal2
    pins = {}
    for name in sorted(counts):
        found = strips.get(name, [])
        if len(found) != 1:
            miss(f"{name}: {len(found)} TopMetal2 strips on the outer edge in {lef_path}, 1 expected")
            continue
        pin, strip = found[0]
        box = strip.to_itype(dbu)
        metal = flat.region(TOP_METAL2, cell=flat.layout.cell(name))
        if (metal & db.Region(box)).area() != box.area():
            miss(f"{name}: bond pin {pin} {strip} of the LEF is not all TopMetal2 in the cell's layout")
            continue
        pins[name] = box
        say(f"{name}: bond pin {pin}, TopMetal2 strip x {strip.left:.3f}..{strip.right:.3f}, "
            f"y {strip.bottom:.3f}..{strip.top:.3f} um")
    for pad in pads:
        if pad["cell"] in pins:
            pad["pin"] = pad["trans"] * pins[pad["cell"]]
    return pads, others, pins


def find_bond_pads(flat, cell, local):
    bond_pads = []
    if cell is not None:
        iterator = db.RecursiveInstanceIterator(flat.layout, flat.top)
        iterator.targets = [cell.cell_index()]
        for _ in iterator.each():
            trans = iterator.trans() * iterator.inst_trans()
            bond_pads.append({"trans": trans, "box": trans * local["outline"], "owners": []})
    say(f"{len(bond_pads)} bond pads ({BOND_PAD})")
    return bond_pads


def join(flat, pads, others, bond_pads):
    # TopMetal2 is merged inside the smallest box that holds the bond pad and a pin strip, so that the
    # pad ring's supply rails, which join all pads of a supply, do not count as a join.
    reach = units(100.0)
    for bond in bond_pads:
        for pad in pads:
            pin = pad.get("pin")
            if pin is None or not bond["box"].enlarged(reach).overlaps(pin):
                continue
            window = bond["box"] + pin
            metal = (flat.region(TOP_METAL2, window) & db.Region(window)).merged()
            held = metal.interacting(db.Region(bond["box"]))
            if not (held & db.Region(pin)).is_empty():
                bond["owners"].append(pad)
                pad["bond_pads"].append(bond)

    for pad in pads:
        if "pin" not in pad:
            continue
        if not pad["bond_pads"]:
            miss(f"{label(pad)}: no bond pad joined to its bond pin on TopMetal2")
        elif len(pad["bond_pads"]) > 1:
            miss(f"{label(pad)}: {len(pad['bond_pads'])} bond pads joined to its bond pin, at "
                 + " ".join(where(bond["box"]) for bond in pad["bond_pads"]))
        else:
            bond, pin = pad["bond_pads"][0]["box"].center(), pad["pin"].center()
            offset = bond.x - pin.x if pad["side"] in "SN" else bond.y - pin.y
            if abs(offset) > units(TOLERANCE):
                miss(f"{label(pad)}: its bond pad is {um(abs(offset)):.3f} um off the centre of its bond pin")
    for bond in bond_pads:
        if not bond["owners"]:
            touching = sorted({name for name, box in others if box.touches(bond["box"])})
            miss(f"bond pad at {where(bond['box'])} belongs to no pad cell"
                 + (f" (on {', '.join(touching)})" if touching else ""))
        elif len(bond["owners"]) > 1:
            miss(f"bond pad at {where(bond['box'])} joins the bond pins of {len(bond['owners'])} pad cells: "
                 + ", ".join(label(pad) for pad in bond["owners"]))


def openings(flat, bond_pads):
    # The Passiv inside the bond pad is its opening and is measured even when it runs on past the pad's
    # edge, which is a miss of its own.
    for bond in bond_pads:
        outline = db.Region(bond["box"])
        passiv = flat.region(["Passiv.drawing"], bond["box"]).merged().overlapping(outline)
        parts = (passiv & outline).merged()
        if parts.count() != 1:
            miss(f"bond pad at {where(bond['box'])}: {parts.count()} passivation openings, 1 expected")
            continue
        beyond = passiv - outline
        if not beyond.is_empty():
            miss(f"bond pad at {where(bond['box'])}: its passivation opening runs on outside the bond pad, to "
                 f"{corners(beyond.bbox())}")
        bond["opening"] = parts


def reference_activ(flat, cell_name, pins, local):
    # Nearest Activ of the cell to the opening of a bond pad centred on the strip and abutting the
    # outer edge, with the opening's smallest inset, all in the cell's own frame
    centre = pins[cell_name].center().x
    outline = local["outline"]
    ideal = db.Box(centre - outline.width() // 2, -outline.height(), centre + outline.width() // 2, 0)
    cell_activ = flat.region(ACTIV, cell=flat.layout.cell(cell_name))
    return distance(db.Region(ideal.enlarged(-local["inset"])), cell_activ, units(100.0))


def measure(flat, bond_cell, bond_pads, die, seal, inside, limit):
    probe = units(2 * limit["Pad.fR"])
    activ_reach = units(limit["Pad.d1R"] + 1.0)
    ring_cells = {cell.cell_index() for cell in flat.layout.each_cell() if cell.name.startswith(RING_PREFIXES)}
    outside = None if inside is None else db.Region(die.enlarged(units(200.0))) - inside
    results = []
    for bond in bond_pads:
        opening = bond.get("opening")
        if opening is None:
            continue
        owner = bond["owners"][0] if len(bond["owners"]) == 1 else None
        side = owner["side"] if owner else min("SNWE", key=lambda name: edge_distance(bond["box"], die, name))
        box = opening.bbox()
        result = {"bond": bond, "owner": owner, "side": side, "opening": box,
                  "die_edge": edge_distance(bond["box"], die, side)}
        results.append(result)

        # Seal ring
        if outside is not None:
            if not (opening - inside).is_empty():
                result["seal"] = 0
                miss(f"bond pad at {where(bond['box'])}: opening {corners(box)} is not inside the seal ring")
            else:
                result["seal"] = distance(opening, outside, units(500.0))

        # Activ outside the seal ring, of the pad ring's cells and of any other
        ring_activ, other_activ = db.Region(), db.Region()
        for polygon, path in flat.shapes(ACTIV, box.enlarged(activ_reach)):
            first = path[0].inst().cell_index if path else None
            (ring_activ if first in ring_cells else other_activ).insert(polygon)
        result["ring_activ"] = distance(opening, ring_activ - seal, activ_reach)
        result["other_activ"] = distance(opening, other_activ - seal, activ_reach)

        # Exits of every metal of the pad, straight out of the dfpad edge as far as the probe
        window = bond["box"].enlarged(probe + units(1.0))
        dfpad = flat.region(["dfpad.drawing"], window).merged().interacting(opening)
        if dfpad.is_empty():
            miss(f"bond pad at {where(bond['box'])}: no dfpad over the opening, Pad.fR not measured")
        else:
            pad_area = opening & dfpad & flat.region(["TopMetal2.drawing"], window)
            exits = []
            for metal in METALS:
                shapes = (flat.region(METAL_LAYERS[metal], window) & db.Region(window)).merged()
                leaving = shapes.interacting(pad_area) - dfpad
                for edge in (leaving.edges() & dfpad).each():
                    uncovered = db.Edges([edge]).extended(0, 0, 0, probe, False) - leaving
                    length = min((edge.distance_abs(point) for polygon in uncovered.each()
                                  for point in polygon.each_point_hull()), default=probe)
                    at_pin = owner is not None and "pin" in owner and owner["pin"].contains(edge.p1) \
                        and owner["pin"].contains(edge.p2)
                    exits.append((length, metal, at_pin, edge))
            result["exits"] = exits

        # TopVia2 under the opening, of bond pad cells and of any other
        own, other = 0, 0
        for polygon, path in flat.shapes(["TopVia2.drawing"], box):
            if (opening & db.Region(polygon)).is_empty():
                continue
            if any(element.inst().cell_index == bond_cell.cell_index() for element in path):
                own += 1
            else:
                other += 1
        result["own_vias"], result["other_vias"] = own, other
    return results


def along(result):
    centre = result["bond"]["box"].center()
    return centre.x if result["side"] in "SN" else centre.y


def report_pads(results):
    order = {"S": 0, "E": 1, "N": 2, "W": 3}
    results.sort(key=lambda result: (order[result["side"]], along(result)))
    for result in results:
        owner = result["owner"]
        text = f"pad {result['side']} {label(owner) if owner else 'no pad cell'}: bond pad centre " \
               f"{where(result['bond']['box'])}, {um(result['die_edge']):.3f} um from the die edge"
        if result.get("seal") is not None:
            text += f", opening {um(result['seal']):.3f} um inside the seal ring"
        if result["ring_activ"] is not None:
            text += f", Activ {um(result['ring_activ']):.3f} um"
        if result.get("exits"):
            length, metal, _, _ = min(result["exits"], key=lambda exit: exit[0])
            text += f", exit {um(length):.3f} um ({metal})"
        say(f"{text}, {result['own_vias'] + result['other_vias']} TopVia2 under the opening")

    for side in "SENW":
        centres = sorted(along(result) for result in results if result["side"] == side)
        if len(centres) < 2:
            say(f"pitch {side}: {len(centres)} bond pads, no pitch")
            continue
        steps = [round(um(after - before), 3) for before, after in zip(centres, centres[1:])]
        typical = collections.Counter(steps).most_common(1)[0][0]
        say(f"pitch {side}: {len(centres)} bond pads, min {min(steps):.3f} um, typical {typical:.3f} um, "
            f"max {max(steps):.3f} um")
    sizes = collections.Counter(f"{um(result['opening'].width()):.3f} x {um(result['opening'].height()):.3f} um"
                                for result in results)
    say("openings: " + (", ".join(f"{count} of {size}" for size, count in sizes.most_common()) or "none"))
    if results:
        edges = [um(result["die_edge"]) for result in results]
        say(f"bond pad centres {min(edges):.3f} to {max(edges):.3f} um from the die edge")


def rule_line(rule, meaning, worst, limit, outcome):
    say(f"{rule} ({meaning}): worst {worst}, limit {limit}: {outcome}")


def seal_rules(results, limit):
    values = [result["seal"] for result in results if result.get("seal") is not None]
    if len(values) != len(results):
        say(f"{len(results) - len(values)} openings lie over 500 um inside the seal ring")
    worst = f"{um(min(values)):.3f} um" if values else "over 500 um"
    for rule, meaning in (("Pad.d", "Min. Pad space to EdgeSeal"),
                          ("Pad.dR", "Min. recommended Pad to EdgeSeal space")):
        failed = [result for result in results
                  if result.get("seal") is not None and um(result["seal"]) < limit[rule] - TOLERANCE]
        for result in failed:
            miss(f"{rule}: bond pad at {where(result['bond']['box'])}: opening {um(result['seal']):.3f} um from the "
                 f"seal ring's inner edge, limit {limit[rule]:.3f} um")
        rule_line(rule, meaning, worst, f"{limit[rule]:.3f} um", verdict(len(failed)))


def space_rule(results, limit):
    merged = db.Region()
    for result in results:
        merged += result["bond"]["opening"]
    pairs = merged.space_check(units(500.0), metrics=db.Region.Euclidian)
    if len(results) < 2 or pairs.is_empty():
        miss("Pad.bR: not measured, no two openings within 500 um")
        return
    close = [pair for pair in pairs.each() if um(pair.distance()) < limit["Pad.bR"] - TOLERANCE]
    for pair in close:
        miss(f"Pad.bR: openings {um(pair.distance()):.3f} um apart at ({um(pair.first.p1.x):.3f}, "
             f"{um(pair.first.p1.y):.3f}), limit {limit['Pad.bR']:.3f} um")
    worst = min(pair.distance() for pair in pairs.each())
    rule_line("Pad.bR", "Min. recommended Pad space", f"{um(worst):.3f} um", f"{limit['Pad.bR']:.3f} um",
              verdict(len(close)))


def activ_rule(results, limit, references, listed):
    # The pad ring's own Activ is the known pairing. It may come no nearer than it does to a bond pad
    # that abuts the cell, and no other Activ may come within the limit.
    rule_limit = limit["Pad.d1R"]
    known, failed = [], 0
    for result in results:
        other, ring, owner = result["other_activ"], result["ring_activ"], result["owner"]
        at = f"bond pad at {where(result['bond']['box'])}"
        if other is not None and um(other) < rule_limit - TOLERANCE:
            failed += 1
            miss(f"Pad.d1R: {at}: Activ of no I/O cell {um(other):.3f} um from the opening, limit {rule_limit:.3f} um")
        if ring is None or um(ring) >= rule_limit - TOLERANCE:
            continue
        reference = references.get(owner["cell"]) if owner else None
        if reference is None:
            failed += 1
            miss(f"Pad.d1R: {at}: I/O cell Activ {um(ring):.3f} um from the opening, and no pad cell of its own "
                 f"to compare with")
        elif ring < reference - units(TOLERANCE):
            failed += 1
            miss(f"Pad.d1R: {at}: I/O cell Activ {um(ring):.3f} um from the opening, nearer than the "
                 f"{um(reference):.3f} um of a {BOND_PAD} abutting {owner['cell']}")
        else:
            known.append(ring)
    distances = [result[key] for result in results for key in ("ring_activ", "other_activ")
                 if result[key] is not None]
    worst = f"{um(min(distances)):.3f} um" if distances else f"over {rule_limit + 1.0:.3f} um"
    rule_line("Pad.d1R", "Min. recommended Pad to Activ (inside chip area) space", worst, f"{rule_limit:.3f} um",
              verdict(failed, len(known)))
    if known:
        best = ", ".join(f"{um(value):.3f}" for value in sorted(set(references.values())) if value is not None)
        listed.append(f"Pad.d1R: {len(known)} openings {um(min(known)):.3f} to {um(max(known)):.3f} um from the "
                      f"Activ of the I/O cells, {best} um for a {BOND_PAD} abutting its cell, limit "
                      f"{rule_limit:.3f} um ({KNOWN})")


def exit_rule(results, limit, pins, listed):
    # The kit's bond pad abuts the pin strip, so the exit is the strip itself and no shorter.
    rule_limit = limit["Pad.fR"]
    known, failed, shortest = [], 0, []
    for result in results:
        if "exits" not in result:
            failed += 1
            continue
        if result["exits"]:
            shortest.append(min(exit[0] for exit in result["exits"]))
        owner = result["owner"]
        depth = pins[owner["cell"]].height() if owner and owner["cell"] in pins else None
        at = f"bond pad at {where(result['bond']['box'])}"
        short = [exit for exit in result["exits"] if um(exit[0]) < rule_limit - TOLERANCE]
        fine = []
        for length, metal, at_pin, edge in short:
            if not at_pin or depth is None:
                failed += 1
                miss(f"Pad.fR: {at}: {metal} leaves the pad at ({um(edge.p1.x):.3f}, {um(edge.p1.y):.3f}) "
                     f"({um(edge.p2.x):.3f}, {um(edge.p2.y):.3f}) for {um(length):.3f} um, away from its bond pin")
            elif length < depth - units(TOLERANCE):
                failed += 1
                miss(f"Pad.fR: {at}: {metal} exit {um(length):.3f} um, shorter than the {um(depth):.3f} um pin strip")
            else:
                fine.append((length, metal))
        if fine and len(fine) == len(short):
            known.append(fine)
    worst = f"{um(min(shortest)):.3f} um" if shortest else "no metal leaves a pad"
    rule_line("Pad.fR", "Min. recommended Metal(n), TopMetal1, TopMetal2 exit length", worst, f"{rule_limit:.3f} um",
              verdict(failed, len(known)))
    if known:
        lengths = [length for exits in known for length, _ in exits]
        layers = sorted({metal for exits in known for _, metal in exits}, key=METALS.index)
        listed.append(f"Pad.fR: {len(known)} bond pads leave through their pin strip only, {um(min(lengths)):.3f} "
                      f"to {um(max(lengths)):.3f} um on {', '.join(layers)}, limit {rule_limit:.3f} um ({KNOWN})")


def via_rule(results, local, listed):
    known, failed = [], 0
    for result in results:
        at = f"bond pad at {where(result['bond']['box'])}"
        if result["other_vias"]:
            failed += 1
            miss(f"Pad.kR: {at}: {result['other_vias']} TopVia2 under the opening from other cells than {BOND_PAD}")
        if result["own_vias"] > local["vias"]:
            failed += 1
            miss(f"Pad.kR: {at}: {result['own_vias']} TopVia2 of {BOND_PAD} cells under the opening, "
                 f"{local['vias']} in the cell")
        elif result["own_vias"] and not result["other_vias"]:
            known.append(result["own_vias"])
    worst = max(result["own_vias"] + result["other_vias"] for result in results)
    rule_line("Pad.kR", "TopVia2 under Pad not allowed", f"{worst} TopVia2", "0", verdict(failed, len(known)))
    if known:
        listed.append(f"Pad.kR: {len(known)} openings over the {max(known)} TopVia2 of {BOND_PAD} itself ({KNOWN})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--pads", type=int, default=68, help="number of pad cells that the layout must hold")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--io-lef", help="LEF of the kit's I/O cells (default: the kit's sg13g2_io.lef)")
    arguments = parser.parse_args()

    # Layout and the kit's layers, rules and bond pins
    flat, strips, limit, lef_path = read_inputs(arguments)
    die, seal, inside = seal_ring(flat)
    bond_cell, local = bond_pad_cell(flat)
    pads, others, pins = pad_ring(flat, strips, lef_path, arguments.pads)

    # Bond pads on their pins
    bond_pads = find_bond_pads(flat, bond_cell, local)
    join(flat, pads, others, bond_pads)
    openings(flat, bond_pads)

    # Figures of each bond pad
    results = measure(flat, bond_cell, bond_pads, die, seal, inside, limit)
    report_pads(results)
    references = {name: reference_activ(flat, name, pins, local)
                  for name in {pad["cell"] for pad in pads} if name in pins and local is not None}

    # Pad rules
    listed = []
    if not results:
        for rule in RULES + ("Pad.kR",):
            miss(f"{rule}: not measured, no bond pad with one opening")
    else:
        if inside is not None:
            seal_rules(results, limit)
        space_rule(results, limit)
        activ_rule(results, limit, references, listed)
        exit_rule(results, limit, pins, listed)
        via_rule(results, local, listed)
    for text in listed:
        say(f"listed miss {text}")
    say(f"{len(listed)} listed misses, not failing ({time.time() - started:.0f} s)")
    if misses:
        say(f"FAIL ({len(misses)} misses)")
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    main()
