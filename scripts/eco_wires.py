#!/usr/bin/env python3
"""Wiring of a metal-only change, on DEF text.

prune: after the change list's pin moves, cut from each touched net the branches that led to a pin
it lost, list the touched nets with shapes on held masks, and write the connections to route.
splice: add the routes of those connections to the pruned DEF, as new pieces of their nets.
"""
import argparse
import re
import sys
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
HELD = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
VIA_HALF = 150


class EcoError(Exception):
    pass


# LEF: via layers and pin shapes

def read_lefs(paths):
    vias, macros = {}, {}
    for path in paths:
        macro = pin = via = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if key == "VIA" and len(words) > 1 and macro is None:
                via = words[1]
                vias[via] = []
            elif key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
            elif macro and key == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
            elif key == "LAYER" and len(words) > 1:
                layer = words[1]
                if via and macro is None and layer not in vias[via]:
                    vias[via].append(layer)
            elif key == "RECT" and macro and pin and layer:
                values = [float(word) for word in words[1:5]]
                macros[macro]["pins"][pin].append((layer, values))
            elif key == "END" and len(words) > 1:
                if via and words[1] == via:
                    via = None
                elif pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    return vias, macros


def read_widths(tech_lef, dbu):
    widths, layer = {}, None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * dbu)
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return widths


def via_metals(layers):
    metals = sorted((layer for layer in layers if layer in METALS), key=METALS.index)
    cuts = [layer for layer in layers if layer in CUTS]
    if len(metals) != 2 or len(cuts) != 1:
        raise EcoError(f"via with layers {layers} is not one cut between two metals")
    return metals[0], cuts[0], metals[1]


# DEF

def def_sections(lines):
    starts = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|NETS|SPECIALNETS|PINS)\b", line)
        if match:
            starts[match.group(1)] = number
        match = re.match(r"^END (VIAS|COMPONENTS|NETS|SPECIALNETS|PINS)\b", line)
        if match:
            starts["END " + match.group(1)] = number
    return starts


def def_units(lines):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:200])).group(1))


def read_def_vias(lines, starts):
    vias = {}
    if "VIAS" not in starts:
        return vias
    for line in lines[starts["VIAS"] + 1:starts["END VIAS"]]:
        match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            vias[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
    return vias


def via_lines(lines, starts):
    return lines[starts["VIAS"] + 1:starts["END VIAS"]] if "VIAS" in starts else []


def read_components(lines, starts, names):
    found = {}
    for line in lines[starts["COMPONENTS"] + 1:starts["END COMPONENTS"]]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and unescape(match.group(1)) in names:
            found[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                               match.group(5))
    return found


def unescape(name):
    return name.replace("\\", "")


def net_blocks(lines, starts):
    """Net name -> (first line, last line) in the NETS section."""
    blocks = {}
    begin = None
    name = None
    for number in range(starts["NETS"] + 1, starts["END NETS"]):
        line = lines[number]
        match = re.match(r"\s*- (\S+)", line)
        if match and begin is None:
            begin, name = number, unescape(match.group(1))
        if begin is not None and line.rstrip().endswith(";"):
            blocks[name] = (begin, number)
            begin = None
    return blocks


def parse_net(text):
    """Pins and routing pieces of one net's DEF text."""
    head, _, routing = text.partition("+ ROUTED")
    pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])]
    options = "+" + "+".join(head.split("+")[1:]) if "+" in head else ""
    options = options.strip().rstrip(";").strip()
    pieces = []
    if routing:
        body = routing.strip().rstrip(";").strip()
        for piece in re.split(r"\s+NEW\s+", body):
            pieces.append(" ".join(piece.split()))
    return pins, options, pieces


def piece_geometry(piece, vias):
    """Layer, points, via and patch of one routing piece; '*' repeats the previous coordinate."""
    words = piece.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points, via, rect = [], None, None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if rect is not None:
                rect.extend(int(value) for value in values)
            else:
                previous = points[-1] if points else (None, None)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            index = close + 1
        elif word == "RECT":
            rect = []
            index += 1
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 2 if word != "TAPER" else 1
        elif word in vias:
            via = word
            index += 1
        else:
            raise EcoError(f"cannot read routing piece '{piece}'")
    return layer, points, via, rect


class Item:
    def __init__(self, piece, vias):
        self.piece = piece
        self.layer, self.points, self.via, self.rect = piece_geometry(piece, vias)
        self.anchors = []
        self.layers = set()
        if self.rect is not None:
            x, y = self.points[0]
            self.box = (x + self.rect[0], y + self.rect[1], x + self.rect[2], y + self.rect[3])
            self.anchors.append((self.layer, self.points[0]))
            self.layers.add(self.layer)
            return
        if len(self.points) > 1:
            self.layers.add(self.layer)
            self.anchors += [(self.layer, point) for point in self.points]
        if self.via:
            bottom, cut, top = via_metals(vias[self.via])
            point = self.points[-1]
            self.anchors += [(bottom, point), (top, point)]
            self.layers |= {bottom, cut, top}
        elif len(self.points) == 1:
            self.layers.add(self.layer)
            self.anchors.append((self.layer, self.points[0]))

    def covers(self, layer, point):
        x, y = point
        if self.rect is not None:
            box = self.box
            return layer == self.layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
        for anchor_layer, anchor in self.anchors:
            if anchor_layer == layer and anchor == point:
                return True
        if layer == self.layer and len(self.points) > 1:
            for (x1, y1), (x2, y2) in zip(self.points, self.points[1:]):
                if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2):
                    return True
        return False


def pin_boxes(component, macro, pin, dbu):
    master, x, y, orient = component
    width, height = (value * dbu for value in macro["size"])
    boxes = []
    for layer, (x1, y1, x2, y2) in macro["pins"][pin]:
        x1, y1, x2, y2 = (round(value * dbu) for value in (x1, y1, x2, y2))
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        else:
            raise EcoError(f"orientation {orient} of {master} is not handled")
        boxes.append((layer, tuple(int(value) for value in box)))
    return boxes


def touches_pin(item, boxes):
    for layer, point in item.anchors:
        for box_layer, (x1, y1, x2, y2) in boxes:
            if layer == box_layer and x1 <= point[0] <= x2 and y1 <= point[1] <= y2:
                return True
    return False


def footprint(item, widths):
    """Box of a wire or via on its metals, for the test against a pin that needs a new via."""
    if item.rect is not None:
        return [(item.layer, item.box)]
    boxes = []
    if len(item.points) > 1:
        half = widths.get(item.layer, 200) // 2
        xs = [x for x, _ in item.points]
        ys = [y for _, y in item.points]
        boxes.append((item.layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))
    if item.via:
        x, y = item.points[-1]
        for layer in item.layers:
            if layer in METALS:
                boxes.append((layer, (x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)))
    return boxes


def blocks_pin(item, pin_boxes_list, widths):
    """Wiring on a pin's metal or the one above, over the pin: it would shut the pin in."""
    for layer, (x1, y1, x2, y2) in footprint(item, widths):
        for pin_layer, (px1, py1, px2, py2) in pin_boxes_list:
            above = METALS[METALS.index(pin_layer) + 1] if pin_layer in METALS[:-1] else pin_layer
            if layer in (pin_layer, above) and x1 < px2 and px1 < x2 and y1 < py2 and py1 < y2:
                return True
    return False


def contacts(item, others, kept_pins):
    """Distinct places where an item meets other wiring or a kept pin."""
    places = set()
    for other in others:
        if other is item:
            continue
        for anchor in item.anchors:
            if other.covers(*anchor):
                places.add(anchor)
        for anchor in other.anchors:
            if item.covers(*anchor):
                places.add(anchor)
    for anchor in item.anchors:
        if any(touches_pin_point(anchor, boxes) for boxes in kept_pins.values()):
            places.add(anchor)
    return places


def touches_pin_point(anchor, boxes):
    layer, (x, y) = anchor
    return any(layer == box_layer and x1 <= x <= x2 and y1 <= y <= y2 for box_layer, (x1, y1, x2, y2) in boxes)


def connected_groups(items):
    groups = []
    left = list(items)
    while left:
        group = [left.pop()]
        index = 0
        while index < len(group):
            joined = [other for other in left if contacts(group[index], [other], {})]
            for other in joined:
                left.remove(other)
            group += joined
            index += 1
        groups.append(group)
    return groups


def prune(items, kept_pins, lost_pins, shut_pins, widths):
    """Drop the wiring that led to a lost pin or lies over a pin that needs a new via, then every
    branch that no longer ends on a kept pin. Patches (RECT) follow what they sit on. Returns the
    kept pieces, the part that still reaches kept pins, and the kept pins it no longer reaches."""
    wires = [item for item in items if item.rect is None]
    alive = [item for item in wires
             if not any(touches_pin(item, boxes) for boxes in lost_pins.values())
             and not any(blocks_pin(item, boxes, widths) for boxes in shut_pins.values())]
    changed = True
    while changed:
        changed = False
        for item in list(alive):
            if len(contacts(item, alive, kept_pins)) <= 1:
                alive.remove(item)
                changed = True

    # the part that reaches the most kept pins stays; the rest is routed again
    groups = connected_groups(alive)
    reached = lambda group: {name for name, boxes in kept_pins.items()
                             if any(touches_pin(item, boxes) for item in group)}
    main = max(groups, key=lambda group: len(reached(group))) if groups else []
    unreached = sorted(set(kept_pins) - reached(main))
    kept = list(main)
    for item in items:
        if item.rect is not None and any(other.covers(*item.anchors[0]) or item.covers(*anchor)
                                         for other in main for anchor in other.anchors):
            kept.append(item)
    for item in kept:
        for name, boxes in lost_pins.items():
            if touches_pin(item, boxes):
                raise EcoError(f"kept wiring '{item.piece}' still touches {name}")
    order = {id(item): index for index, item in enumerate(items)}
    return sorted(kept, key=lambda item: order[id(item)]), unreached


def format_net(name_text, pins_text, options, pieces):
    text = f"    - {name_text}{pins_text}"
    if options:
        text += f" {options}"
    if pieces:
        text += "\n      + ROUTED " + "\n      NEW ".join(pieces)
    return text + " ;\n"


def net_text(lines, blocks, name):
    begin, end = blocks[name]
    return "".join(lines[begin:end + 1])


def escaped(lines, blocks, name):
    begin, _ = blocks[name]
    return re.match(r"\s*- (\S+)", lines[begin]).group(1)


def pins_text(pins):
    return "".join(f" ( {inst.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {pin} )" for inst, pin in pins)


def read_changes(path):
    moves = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words and words[0] == "pin":
            moves.append(tuple(words[1:5]))
    return moves


def command_prune(args):
    lines = open(args.edited).readlines()
    starts = def_sections(lines)
    dbu = def_units(lines)
    lef_vias, macros = read_lefs(args.lefs)
    vias = dict(lef_vias)
    vias.update(read_def_vias(lines, starts))
    blocks = net_blocks(lines, starts)
    moves = read_changes(args.changes)

    touched = sorted({net for move in moves for net in move[2:] if net != "-"})
    for net in touched:
        if net not in blocks:
            raise EcoError(f"net {net} of the change list is not in {args.edited}")
    lost, gained = defaultdict(list), defaultdict(list)
    for inst, pin, source, target in moves:
        if source != "-":
            lost[source].append((inst, pin))
        if target != "-":
            gained[target].append((inst, pin))
    instances = {inst for move in moves for inst in [move[0]]}
    for net in touched:
        pins, _, _ = parse_net(net_text(lines, blocks, net))
        instances |= {inst for inst, _ in pins}
    components = read_components(lines, starts, instances)

    def boxes_of(inst, pin):
        if inst not in components:
            raise EcoError(f"no placed component {inst}")
        return pin_boxes(components[inst], macros[components[inst][0]], pin, dbu)

    def centre(inst, pin):
        boxes = [box for _, box in boxes_of(inst, pin)]
        return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))

    shut_pins = {f"{inst}/{pin}": boxes_of(inst, pin) for net in touched for inst, pin in gained[net]}
    widths = read_widths(args.lefs[0], dbu)
    report = open(args.report, "w")
    plan = open(args.plan, "w")
    removed_layers, held_nets = defaultdict(int), []
    replacement = {}
    for net in touched:
        pins, options, pieces = parse_net(net_text(lines, blocks, net))
        items = [Item(piece, vias) for piece in pieces]
        held = sorted({layer for item in items for layer in item.layers if layer in HELD})
        if held:
            held_nets.append(net)
        new_pins = [pin for pin in pins if pin in gained[net]]
        old_pins = [pin for pin in pins if pin not in gained[net]]
        kept_pins = {f"{inst}/{pin}": boxes_of(inst, pin) for inst, pin in old_pins}
        lost_pins = {f"{inst}/{pin}": boxes_of(inst, pin) for inst, pin in lost[net]}
        kept, unreached = prune(items, kept_pins, lost_pins, shut_pins, widths) if items else ([], [])
        dropped = [item for item in items if item not in kept]
        for item in dropped:
            for layer in item.layers:
                removed_layers[layer] += 1
            if item.layers & set(HELD):
                raise EcoError(f"{net}: the wiring to cut lies on a held mask: '{item.piece}'")
        replacement[net] = (pins, options, [item.piece for item in kept])
        report.write(f"net {net}: {len(pins)} pins, {len(new_pins)} new, {len(lost[net])} lost, "
                     f"{len(unreached)} to join again; {len(items)} pieces, {len(dropped)} cut; "
                     f"held masks: {' '.join(held) or 'none'}\n")
        for item in dropped:
            report.write(f"  cut {item.piece}\n")
        rejoin = [pin for pin in old_pins if f"{pin[0]}/{pin[1]}" in unreached]
        reached = [pin for pin in old_pins if pin not in rejoin]

        # A net that keeps wiring is joined at its kept pin nearest the pins to connect; a net
        # without wiring is routed whole.
        targets = new_pins + rejoin
        if kept and targets:
            x, y = centre(*targets[0])
            nearest = min(reached, key=lambda pin: abs(centre(*pin)[0] - x) + abs(centre(*pin)[1] - y))
            anchor = f"{nearest[0]} {nearest[1]}"
        elif not kept and len(pins) >= 2 and (targets or items):
            anchor, targets = "-", pins
        else:
            continue
        for inst, pin in rejoin:
            report.write(f"  join again {inst}/{pin}\n")
        plan.write(f"route {net} {anchor} " + " ".join(f"{inst} {pin}" for inst, pin in targets) + "\n")
    plan.write("cut " + " ".join(sorted(removed_layers)) + "\n")
    report.write("held-mask nets: " + (" ".join(held_nets) or "none") + "\n")
    report.write("cut pieces by layer: " + " ".join(f"{layer} {count}" for layer, count in
                                                    sorted(removed_layers.items())) + "\n")
    plan.close()
    report.close()

    with open(args.output, "w") as output:
        skip = {}
        for net, (begin, end) in blocks.items():
            if net in replacement:
                skip[begin] = (end, net)
        number = 0
        while number < len(lines):
            if number in skip:
                end, net = skip[number]
                pins, options, pieces = replacement[net]
                output.write(format_net(escaped(lines, blocks, net), pins_text(pins), options, pieces))
                number = end + 1
                continue
            output.write(lines[number])
            number += 1
    print(f"eco_wires: {len(touched)} touched nets, {len(held_nets)} with shapes on held masks "
          f"({' '.join(held_nets) or 'none'}), {sum(removed_layers.values())} layer pieces cut")


def command_splice(args):
    lines = open(args.pruned).readlines()
    starts = def_sections(lines)
    blocks = net_blocks(lines, starts)
    routed = open(args.routed).readlines()
    routed_starts = def_sections(routed)
    routed_blocks = net_blocks(routed, routed_starts)
    nets = [line.split()[1] for line in open(args.plan) if line.startswith("route ")]

    added = {}
    layers = defaultdict(int)
    lef_vias, macros = read_lefs(args.lefs)
    vias = dict(lef_vias)
    vias.update(read_def_vias(routed, routed_starts))
    for net in nets:
        if net not in routed_blocks:
            raise EcoError(f"net {net} is not in the routed scratch DEF")
        _, _, pieces = parse_net(net_text(routed, routed_blocks, net))
        if not pieces:
            raise EcoError(f"the router left {net} without wires")
        for piece in pieces:
            item = Item(piece, vias)
            for layer in item.layers:
                layers[layer] += 1
                if layer in HELD:
                    raise EcoError(f"{net}: a new wire lies on held mask {layer}: '{piece}'")
        added[net] = pieces

    # vias that the router defined and the pruned DEF lacks
    known = read_def_vias(lines, starts)
    new_vias = [line for line in via_lines(routed, routed_starts)
                if re.match(r"\s*- (\S+)", line) and re.match(r"\s*- (\S+)", line).group(1) not in known]
    used = {item for pieces in added.values() for piece in pieces for item in piece.split()}
    new_vias = [line for line in new_vias if re.match(r"\s*- (\S+)", line).group(1) in used]

    # The scratch session left out the vias on each joining pin, so the router may have put its own
    # via on the same spot: an equal one is dropped, and a different one replaces the old.
    kept_pieces = {}
    for net in added:
        _, _, pieces = parse_net(net_text(lines, blocks, net))
        old_vias = {}
        for piece in pieces:
            item = Item(piece, vias)
            if item.via and len(item.points) == 1:
                old_vias[(via_metals(vias[item.via])[1], item.points[0])] = piece
        fresh = []
        for piece in added[net]:
            item = Item(piece, vias)
            key = (via_metals(vias[item.via])[1], item.points[0]) if item.via and len(item.points) == 1 else None
            if key in old_vias:
                if old_vias[key] == piece:
                    continue
                pieces = [old for old in pieces if old != old_vias[key]]
            fresh.append(piece)
        added[net] = fresh
        kept_pieces[net] = pieces

    # every spliced net is one piece of wiring that reaches each of its pins
    dbu = def_units(lines)
    net_pins = {net: parse_net(net_text(lines, blocks, net))[0] for net in added}
    components = read_components(lines, starts, {inst for pins in net_pins.values() for inst, _ in pins})
    for net in added:
        items = [Item(piece, vias) for piece in kept_pieces[net] + added[net]]
        groups = connected_groups([item for item in items if item.rect is None])
        # wires that land on one pin meet in the pin's metal
        pin_groups = []
        for inst, pin in net_pins[net]:
            boxes = pin_boxes(components[inst], macros[components[inst][0]], pin, dbu)
            pin_groups.append({index for index, group in enumerate(groups)
                               if any(touches_pin(item, boxes) for item in group)})
            if not pin_groups[-1]:
                raise EcoError(f"{net}: the wiring does not reach {inst}/{pin}")
        joined = set(pin_groups[0])
        grown = True
        while grown:
            grown = False
            for found in pin_groups:
                if found & joined and not found <= joined:
                    joined |= found
                    grown = True
        if len(joined) != len(groups) or not all(found <= joined for found in pin_groups):
            raise EcoError(f"{net}: the wiring falls apart into pieces")

    with open(args.output, "w") as output:
        skip = {blocks[net][0]: net for net in added}
        number = 0
        while number < len(lines):
            line = lines[number]
            if "VIAS" in starts and number == starts["VIAS"] and new_vias:
                count = int(line.split()[1]) + len(new_vias)
                output.write(f"VIAS {count} ;\n")
                number += 1
                continue
            if "END VIAS" in starts and number == starts["END VIAS"]:
                output.writelines(new_vias)
            if number in skip:
                net = skip[number]
                pins, options, _ = parse_net(net_text(lines, blocks, net))
                output.write(format_net(escaped(lines, blocks, net), pins_text(pins), options,
                                        kept_pieces[net] + added[net]))
                number = blocks[net][1] + 1
                continue
            output.write(line)
            number += 1
    # the masks that change: those of the cut wiring and of the new routes
    for line in open(args.plan):
        if line.startswith("cut "):
            for layer in line.split()[1:]:
                layers[layer] += 0
    with open(args.layers, "w") as handle:
        handle.write(" ".join(layer for layer in METALS + CUTS if layer in layers) + "\n")
    print(f"eco_wires: {len(added)} nets spliced, "
          f"{sum(len(pieces) for pieces in added.values())} pieces on " +
          ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) +
          f"; {len(new_vias)} via definitions added")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prune")
    step.add_argument("edited")
    step.add_argument("--changes", required=True)
    step.add_argument("--lefs", nargs="+", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--report", required=True)
    step = commands.add_parser("splice")
    step.add_argument("pruned")
    step.add_argument("--routed", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--lefs", nargs="+", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--layers", required=True)
    args = parser.parse_args()
    try:
        command_prune(args) if args.command == "prune" else command_splice(args)
    except EcoError as error:
        print(f"eco_wires: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
