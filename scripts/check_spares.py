#!/usr/bin/env python3
"""Spare clusters and revision ties of a placed or final DEF."""
import argparse
import collections
import os
import re
import sys

from pad_ring import PadRingError, read_def as read_pad_ring

PAD_MASTER = re.compile(r"^sg13g2_IOPad")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"

# role and master of each spare cell of a cluster
ROLES = {
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "aoi21": "sg13g2_a21oi_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1", "buf": "sg13g2_buf_8",
    "flop_0": "sg13g2_sdfrbpq_1", "flop_1": "sg13g2_sdfrbpq_1",
    "tie_0": TIE_LOW, "tie_1": TIE_LOW, "tie_2": TIE_LOW,
}
FLOP_ROLES = ("flop_0", "flop_1")
TIE_ROLES = ("tie_0", "tie_1", "tie_2")
SPARE_NAME = re.compile(r"^spare_x(\d+)y(\d+)_(.+)$")

# lattice and keep-outs, in um
LATTICE = 10
HALF_WIDTH = 20.0
HALF_HEIGHT = 10.0
CLEARANCE = 10.0
SEARCH = 140
SEARCH_STEP = 4
POINT_REACH = 50.0
PAIR_REACH = 20.0

# The kit's Liberty gives the tie cells a fanout limit of 8.
TIE_FANOUT = 8

# Registers for the distance figures. The kit's delay cells (sg13g2_dlygate*) share the latches'
# prefix and are left out.
REGISTER = re.compile(r"^sg13g2_(s?df|dl(?!ygate))")
LOCKUP = re.compile(r"^sg13g2_dllrq_")
SCAN_OUT_MUX = re.compile(r"^scan_out_mux_")
MUX = re.compile(r"^sg13g2_mux2_")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
CLOCK_BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_")
REVISION_TIE = re.compile(r"u_revision.*g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")
REVISION_LINE = re.compile(r"^\s*localparam\s+logic\s*\[3:0\]\s*REVISION\s*=\s*4'h([0-9a-fA-F])\s*;")

DEPTH = 64
ROTATED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}
COMPONENT_FIELDS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT"}


class CheckError(Exception):
    pass


Component = collections.namedtuple("Component", "master status x y orient")


def read_lefs(paths):
    """Class, size and pins (direction, use) of every macro."""
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        macro = name = pin = None
        properties = False
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = key != "END"
                elif key == "MACRO":
                    name = words[1]
                    macro = masters[name] = {"class": None, "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = name = None
                elif pin is not None and key in ("DIRECTION", "USE"):
                    macro["pins"][pin][key.lower()] = words[1]
                elif pin is None and key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
    for name, macro in masters.items():
        if macro["class"] is None or macro["size"] is None:
            raise CheckError(f"macro {name} has no CLASS or SIZE in the LEFs")
    if not masters:
        raise CheckError("no macros in the LEFs")
    return masters


def parse_component(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            return None
        key = words[index + 1]
        if key in PLACED:
            if index + 7 >= len(words) or words[index + 2] != "(" or words[index + 5] != ")":
                return None
            status, x, y, orient = key, int(words[index + 3]), int(words[index + 4]), words[index + 6]
            index += 7
        elif key == "UNPLACED" or key in COMPONENT_FIELDS:
            status = "UNPLACED" if key == "UNPLACED" else status
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
        else:
            return None
    return words[1], Component(words[2], status, x, y, orient)


def read_design(path):
    """Components and the connections of every net (regular and special) of a DEF."""
    components = {}
    nets = {}
    declared = {}
    counted = collections.Counter()
    section = None
    statement = []
    wiring = False
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END":
                if words[1:] != [section] or statement:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                section = None
                continue
            if words[0] == "-":
                if statement:
                    raise CheckError(f"{path}:{number}: statement before this line has no end")
                wiring = False
                counted[section] += 1
            elif not statement:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if ";" in words[:-1]:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if section == "COMPONENTS":
                statement.extend(words)
                if words[-1] == ";":
                    parsed = parse_component(statement)
                    if parsed is None:
                        raise CheckError(f"{path}:{number}: unparsed component: {' '.join(statement)[:80]}")
                    components[parsed[0]] = parsed[1]
                    statement = []
                continue

            # nets: the connections up to the first '+', the wiring after it is not read
            if words[0] == "-":
                statement = [words[1]]
                nets.setdefault(words[1], [])
                words = words[2:]
            index = 0
            while not wiring and index < len(words):
                word = words[index]
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    if words[index + 1] != "*":
                        nets[statement[0]].append((words[index + 1], words[index + 2]))
                    index += 4
                elif word == "+":
                    wiring = True
                elif word == ";":
                    break
                else:
                    raise CheckError(f"{path}:{number}: unparsed connection in net {statement[0]}: {word}")
            if words and words[-1] == ";":
                statement = []
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
    if section is not None:
        raise CheckError(f"{path}: {section} has no END")
    for name in declared:
        if counted[name] != declared[name]:
            raise CheckError(f"{path}: {name} declares {declared[name]} statements and holds {counted[name]}")
    if len(components) != declared["COMPONENTS"]:
        raise CheckError(f"{path}: {declared['COMPONENTS']} components declared, {len(components)} named")
    return components, nets


class Design:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lefs(lef_paths)
        self.components, nets = read_design(def_path)
        self.die, self.units, self.rows, self.pads, _, _, self.ports, self.port_pads, _ = read_pad_ring(
            def_path, PAD_MASTER, None)
        # A special net with signal wiring is listed in both sections, with the same connections.
        self.nets = {net: list(dict.fromkeys(connections)) for net, connections in nets.items()}
        self.driver_cache = {}
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                if connection[0] == "PIN":
                    continue
                if connection[0] not in self.components:
                    raise CheckError(f"net {net} joins {connection[0]}, which is no component")
                self.net_of[connection] = net
        unknown = sorted({component.master for component in self.components.values()} - set(self.masters))
        if unknown:
            raise CheckError(f"masters in no LEF given: {' '.join(unknown[:8])}")

    def pin(self, inst, pin):
        pins = self.masters[self.components[inst].master]["pins"]
        if pin not in pins:
            raise CheckError(f"{inst} ({self.components[inst].master}) has no pin {pin}")
        return pins[pin]

    def signal_pins(self, inst, direction):
        pins = self.masters[self.components[inst].master]["pins"]
        return sorted(name for name, pin in pins.items()
                      if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))

    def box(self, inst):
        component = self.components[inst]
        if component.status not in PLACED:
            return None
        width, height = self.masters[component.master]["size"]
        if component.orient in ROTATED:
            width, height = height, width
        x, y = component.x / self.units, component.y / self.units
        return (x, y, x + width, y + height)

    def centre(self, inst):
        box = self.box(inst)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def drivers(self, net):
        if net in self.driver_cache:
            return self.driver_cache[net]
        found = self.driver_cache[net] = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin) == "INPUT":
                    found.append((inst, pin))
            elif self.pin(inst, pin)["direction"] == "OUTPUT":
                found.append((inst, pin))
        return found

    def others(self, net, connection):
        return [other for other in self.nets.get(net, []) if other != connection]

    def trace_back(self, net, passes):
        """Driver at the end of a path back through the cells that passes() names an input of,
        with the number of cells passed and the inversions among them."""
        levels = inversions = 0
        seen = set()
        while net is not None and net not in seen and levels <= DEPTH:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, levels, inversions, f"net {net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            through = None if inst == "PIN" else passes(self.components[inst].master)
            if through is None:
                return drivers[0], levels, inversions, None
            levels += 1
            inversions += INVERTER.match(self.components[inst].master) is not None
            net = self.net_of.get((inst, through))
        if net is None:
            return None, levels, inversions, "an unconnected pin" if levels else "no net"
        return None, levels, inversions, "a loop" if net in seen else f"a path of over {DEPTH} cells"

    def describe(self, connection):
        if connection is None:
            return "nothing"
        inst, pin = connection
        if inst == "PIN":
            return f"port {pin}"
        return f"{inst}/{pin} ({self.components[inst].master})"


def passes_buffers(master):
    return "A" if BUFFER.match(master) or INVERTER.match(master) else None


def passes_clock_tree(master):
    return "A" if CLOCK_BUFFER.match(master) or INVERTER.match(master) else None


def passes_clock_gates(master):
    return "CLK" if CLOCK_GATE.match(master) else passes_clock_tree(master)


def overlaps(box, other, margin):
    return (box[2] + margin > other[0] and box[0] - margin < other[2]
            and box[3] + margin > other[1] and box[1] - margin < other[3])


def plan_points(origin, side, macro_boxes):
    pitch = side / LATTICE
    notch = (origin + 2 * side / 3, origin, origin + side, origin + side / 3)
    points = {}

    def free(x, y):
        box = (x - HALF_WIDTH, y - HALF_HEIGHT, x + HALF_WIDTH, y + HALF_HEIGHT)
        inside = (box[0] >= origin + CLEARANCE and box[1] >= origin + CLEARANCE
                  and box[2] <= origin + side - CLEARANCE and box[3] <= origin + side - CLEARANCE)
        return inside and not any(overlaps(box, other, CLEARANCE) for other in macro_boxes + [notch])

    for j in range(LATTICE):
        for i in range(LATTICE):
            x = origin + (i + 0.5) * pitch
            y = origin + (j + 0.5) * pitch
            if free(x, y):
                points[f"spare_x{i}y{j}"] = (x, y)
                continue
            # A point on a macro, its halo or the notch moves to the nearest free place in its square.
            best = None
            for dx in range(-SEARCH, SEARCH + 1, SEARCH_STEP):
                for dy in range(-SEARCH, SEARCH + 1, SEARCH_STEP):
                    if (best is None or abs(dx) + abs(dy) < best[0]) and free(x + dx, y + dy):
                        best = (abs(dx) + abs(dy), x + dx, y + dy)
            if best:
                points[f"spare_x{i}y{j}"] = best[1:]
    return pitch, notch, points


def read_revision(path):
    try:
        with open(path) as stream:
            values = [REVISION_LINE.match(line) for line in stream]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    values = [value.group(1) for value in values if value]
    if len(values) != 1:
        raise CheckError(f"{path}: {len(values)} lines 'localparam logic [3:0] REVISION = 4'hN;', one expected")
    return int(values[0], 16)


Move = collections.namedtuple("Move", "source target line")


class Changes:
    """Spares taken, nets added and pins moved by a metal-only change, as its change list gives them."""

    def __init__(self, path):
        self.path = path
        self.spares = []
        self.nets = []
        self.moves = {}
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                where = f"{path}:{number}"
                if words[0] == "spare" and len(words) == 2:
                    if words[1] in self.spares:
                        raise CheckError(f"{where}: spare {words[1]} taken twice")
                    self.spares.append(words[1])
                elif words[0] == "net" and len(words) == 2:
                    if words[1] in self.nets:
                        raise CheckError(f"{where}: net {words[1]} added twice")
                    self.nets.append(words[1])
                elif words[0] == "pin" and len(words) == 5:
                    key = (words[1], words[2])
                    if key in self.moves:
                        raise CheckError(f"{where}: pin {words[1]} {words[2]} moved twice")
                    self.moves[key] = Move(None if words[3] == "-" else words[3],
                                           None if words[4] == "-" else words[4], number)
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()[:80]}")
        if not self.moves:
            raise CheckError(f"{path}: no pin moved")


def def_name(name, names):
    """The DEF's name for a name of the change list, which writes bus brackets without escapes."""
    if name is None or name in names:
        return name
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
    return escaped if escaped in names else None


def resolve_changes(design, changes, misses):
    """The change list in the DEF's names: moves by pin, spares taken and nets added."""
    moves = {}
    for (inst, pin), move in changes.moves.items():
        name = def_name(inst, design.components)
        if name is None:
            misses.append(f"change list line {move.line}: {inst} is no component")
            continue
        if pin not in design.masters[design.components[name].master]["pins"]:
            misses.append(f"change list line {move.line}: {inst} ({design.components[name].master}) has no pin {pin}")
            continue
        source = def_name(move.source, design.nets) or move.source
        target = def_name(move.target, design.nets) or move.target
        moves[(name, pin)] = Move(source, target, move.line)
    taken = []
    for inst in changes.spares:
        name = def_name(inst, design.components)
        if name is None or not SPARE_NAME.match(name):
            misses.append(f"change list takes {inst}, which is no spare cell")
            continue
        taken.append(name)
        if not any(moved == name for moved, _ in moves):
            misses.append(f"change list takes {name} and moves none of its pins")
    for inst in sorted({inst for inst, _ in moves if SPARE_NAME.match(inst)} - set(taken)):
        misses.append(f"change list moves pins of {inst}, which no 'spare' line takes")
    nets = []
    for net in changes.nets:
        name = def_name(net, design.nets)
        if name is None:
            misses.append(f"net {net} of the change list is not in the DEF")
        else:
            nets.append(name)
    return moves, taken, nets


class View:
    """The design's connections with some pins put on other nets, or on none."""

    def __init__(self, design, placed):
        self.design = design
        self.placed = placed
        self.net_of = collections.ChainMap(placed, design.net_of)

    def others(self, net, connection):
        pins = [pin for pin in self.design.nets.get(net, []) if pin not in self.placed]
        pins += [pin for pin, target in self.placed.items() if target == net]
        return [pin for pin in pins if pin != connection]


def check_clusters(design, points, misses, moves):
    """Cells, placement and ties of every cluster; returns the spare cells by cluster and role."""
    clusters = collections.defaultdict(dict)
    for inst in design.components:
        match = SPARE_NAME.match(inst)
        if match:
            clusters[f"spare_x{match.group(1)}y{match.group(2)}"][match.group(3)] = inst
    for cluster in sorted(set(clusters) - set(points)):
        misses.append(f"{cluster}: {len(clusters[cluster])} cells at no planned lattice point")

    complete = set()
    statuses = collections.Counter()
    for cluster, point in sorted(points.items()):
        cells = clusters.get(cluster, {})
        problems = []
        missing = [role for role in ROLES if role not in cells]
        if missing:
            problems.append(f"no {' '.join(missing)}")
        extra = sorted(set(cells) - set(ROLES))
        if extra:
            problems.append(f"cells of no role: {' '.join(cells[role] for role in extra)}")
        for role, inst in sorted(cells.items()):
            if role not in ROLES:
                continue
            component = design.components[inst]
            statuses[component.status] += 1
            if component.master != ROLES[role]:
                problems.append(f"{inst} is a {component.master}, not {ROLES[role]}")
                continue
            if component.status not in ("FIXED", "FIRM"):
                problems.append(f"{inst} is {component.status}, not FIXED or FIRM")
                continue
            x, y = component.x / design.units, component.y / design.units
            if abs(x - point[0]) > POINT_REACH or abs(y - point[1]) > POINT_REACH:
                problems.append(f"{inst} at ({x:.3f}, {y:.3f}), over {POINT_REACH:g} um from its point")
        if not missing and not problems:
            problems += check_ties(design, cluster, cells, moves)
        for problem in problems:
            misses.append(f"{cluster} at ({point[0]:.3f}, {point[1]:.3f}): {problem}")
        if not problems:
            complete.add(cluster)
    return clusters, complete, statuses


def check_ties(design, cluster, cells, moves):
    """Every pin of the cluster that the change list does not move must be as a spare's."""
    problems = []
    ties = {}
    for role in TIE_ROLES:
        net = design.net_of.get((cells[role], "L_LO"))
        if net is None:
            problems.append(f"{cells[role]} drives no net")
            continue
        ties[net] = cells[role]
        loads = design.others(net, (cells[role], "L_LO"))
        if len(loads) > TIE_FANOUT:
            problems.append(f"{cells[role]} drives {len(loads)} pins, over {TIE_FANOUT}")
        own = set(cells.values())
        foreign = [f"{inst}/{pin}" for inst, pin in loads if inst not in own and (inst, pin) not in moves]
        if foreign:
            problems.append(f"{cells[role]} drives pins outside its cluster: {' '.join(foreign[:4])}")
    for role, inst in sorted(cells.items()):
        if role in TIE_ROLES:
            continue
        tied = ["D"] if role in FLOP_ROLES else design.signal_pins(inst, "INPUT")
        for pin in tied:
            if (inst, pin) in moves:
                continue
            net = design.net_of.get((inst, pin))
            if net not in ties:
                problems.append(f"{inst}/{pin} on {net or 'no net'}, not on a tie of its cluster")
        if role in FLOP_ROLES:
            continue
        for pin in design.signal_pins(inst, "OUTPUT"):
            if (inst, pin) in moves:
                continue
            net = design.net_of.get((inst, pin))
            loads = design.others(net, (inst, pin)) if net else []
            if loads:
                problems.append(f"{inst}/{pin} is loaded: {' '.join(f'{i}/{p}' for i, p in loads[:4])}")
    return problems


def scan_flop(design, inst):
    pins = design.masters[design.components[inst].master]["pins"]
    return "SCE" in pins and "SCD" in pins


def root_of(design, inst, pin, passes):
    """Driver at the root of a pin's net and whether the path inverts, or a problem."""
    driver, _, inversions, problem = design.trace_back(design.net_of.get((inst, pin)), passes)
    return (driver, inversions % 2), problem


def describe_root(design, root):
    return design.describe(root[0]) + (" inverted" if root[1] else "")


def tied(design, connection):
    return connection[0] != "PIN" and design.components[connection[0]].master in (TIE_HIGH, TIE_LOW)


def clock_domain(design, clk_pad):
    """The clk domain's functional scan flops and the reset root that most of them share. Flops
    without a reset have RESET_B on a tie and are left out of the vote."""
    roots = collections.Counter()
    flops = constant = 0
    for inst, component in design.components.items():
        if SPARE_NAME.match(inst) or not scan_flop(design, inst) \
                or "RESET_B" not in design.masters[component.master]["pins"]:
            continue
        if root_of(design, inst, "CLK", passes_clock_gates)[0][0] != (clk_pad, "p2c"):
            continue
        flops += 1
        reset, problem = root_of(design, inst, "RESET_B", passes_buffers)
        if problem is None and tied(design, reset[0]):
            constant += 1
        elif problem is None:
            roots[reset] += 1
    if not roots:
        raise CheckError("no functional scan flop clocked from clk has a reset")
    reset, count = roots.most_common(1)[0]
    return flops, constant, reset, count


def scan_input_ok(design, flop, net):
    driver, _, _, problem = design.trace_back(net, passes_buffers)
    if problem or driver is None or driver[0] == "PIN":
        return False, problem or design.describe(driver)
    inst, pin = driver
    master = design.components[inst].master
    if pin == "Q" and inst != flop and (scan_flop(design, inst) or LOCKUP.match(master)):
        return True, design.describe(driver)
    if pin == "p2c" and PAD_MASTER.match(master):
        return True, design.describe(driver)
    return False, design.describe(driver)


def scan_output_ok(design, net):
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                continue
            master = design.components[inst].master
            if pin == "SCD" and scan_flop(design, inst):
                return True
            if pin == "D" and LOCKUP.match(master):
                return True
            if pin in ("A0", "A1") and MUX.match(master) and SCAN_OUT_MUX.match(inst):
                return True
            if pin == "c2p" and PAD_MASTER.match(master):
                return True
            if passes_buffers(master) == pin:
                queue.extend(design.net_of.get((inst, out)) for out in design.signal_pins(inst, "OUTPUT"))
    return False


def check_flops(design, clusters, pads, reset, misses, moves):
    """Clock, reset and scan of every spare flop, but for the pins that the change list moves."""
    levels = collections.Counter()
    for cluster in sorted(clusters):
        for role in FLOP_ROLES:
            inst = clusters[cluster].get(role)
            if inst is None or design.components[inst].master != ROLES[role]:
                continue
            problems = []
            if (inst, "CLK") not in moves:
                root, depth, inversions, problem = design.trace_back(design.net_of.get((inst, "CLK")),
                                                                     passes_clock_tree)
                if root is not None and root[0] != "PIN" and CLOCK_GATE.match(design.components[root[0]].master):
                    problems.append(f"CLK behind the clock gate {design.describe(root)}, "
                                    f"not on an ungated leaf of clk")
                elif root != (pads["clk"], "p2c"):
                    problems.append(f"CLK from {problem or design.describe(root)}, not the clk tree")
                elif inversions % 2:
                    problems.append(f"CLK through {inversions} inverters from the clk pad")
                else:
                    levels[depth] += 1
            if (inst, "RESET_B") not in moves:
                root, problem = root_of(design, inst, "RESET_B", passes_buffers)
                if problem or root != reset:
                    problems.append(f"RESET_B from {problem or describe_root(design, root)}, "
                                    f"not the clk domain's reset")
            if (inst, "SCE") not in moves:
                root, problem = root_of(design, inst, "SCE", passes_buffers)
                if problem or root != ((pads["scan_en"], "p2c"), 0):
                    problems.append(f"SCE from {problem or describe_root(design, root)}, not the scan_en pad")
            if (inst, "SCD") not in moves:
                good, source = scan_input_ok(design, inst, design.net_of.get((inst, "SCD")))
                if not good:
                    problems.append(f"SCD from {source}, not a scan flop, lockup latch or scan-in pad")
            if (inst, "Q") not in moves and not scan_output_ok(design, design.net_of.get((inst, "Q"))):
                problems.append("Q reaches no scan input, lockup latch, scan-out mux or output pad")
            for problem in problems:
                misses.append(f"{inst}: {problem}")
    return levels


def check_changes(design, moves, nets, misses):
    """Every pin that the change list moves on its new net, and every net it adds driven once."""
    for (inst, pin), move in sorted(moves.items(), key=lambda item: item[1].line):
        net = design.net_of.get((inst, pin))
        if net != move.target:
            misses.append(f"{inst}/{pin} on {net or 'no net'}, the change list puts it on {move.target or 'no net'}")
    for net in nets:
        drivers = design.drivers(net)
        if len(drivers) != 1:
            misses.append(f"net {net} of the change list has {len(drivers)} drivers, one expected")


def check_spare_sources(design, moves, taken, misses):
    """A tied pin of a spare that the change list moves must leave a tie of its cluster."""
    for inst in taken:
        match = SPARE_NAME.match(inst)
        ties = {design.net_of.get((f"spare_x{match.group(1)}y{match.group(2)}_{role}", "L_LO")) for role in TIE_ROLES}
        tied = ["D"] if match.group(3) in FLOP_ROLES else design.signal_pins(inst, "INPUT")
        for pin in tied:
            move = moves.get((inst, pin))
            if move is not None and move.source not in ties - {None}:
                misses.append(f"change list line {move.line}: {inst}/{pin} leaves {move.source or 'no net'}, "
                              f"not a tie of its cluster")


def spare_pins(design, inst):
    return ", ".join(f"{pin} {design.net_of.get((inst, pin)) or '-'}"
                     for pin in design.signal_pins(inst, "INPUT") + design.signal_pins(inst, "OUTPUT"))


def read_bits(view, pairs):
    """Version from the loaded cell of each revision pair, and the bits whose pair has not exactly one."""
    version = 0
    unclear = {}
    for bit, cells in sorted(pairs.items()):
        loaded = []
        for kind, pin in (("high", "L_HI"), ("low", "L_LO")):
            connection = (cells[kind], pin)
            net = view.net_of.get(connection)
            if net and view.others(net, connection):
                loaded.append(kind)
        if len(loaded) != 1:
            unclear[bit] = len(loaded)
        elif loaded == ["high"]:
            version |= 1 << bit
    return (None if unclear or len(pairs) != 4 else version), unclear


def check_revision(design, expected, misses, moves):
    """The version that the revision pairs set, and with a change list the versions before and after it."""
    pairs = collections.defaultdict(dict)
    for inst in design.components:
        match = REVISION_TIE.search(inst)
        if match:
            pairs[int(match.group(1))][match.group(2)] = inst
    indices = sorted(pairs)
    if indices == [28, 29, 30, 31]:
        pairs = {bit - 28: cells for bit, cells in pairs.items()}
    elif indices != [0, 1, 2, 3]:
        misses.append(f"revision ties for bits {indices or 'none'}, bits 0 to 3 (IDCODE 28 to 31) expected")
        return None, None, None
    whole = {}
    for bit in range(4):
        cells = pairs[bit]
        name = f"revision bit {bit} (IDCODE {28 + bit})"
        if set(cells) != {"high", "low"}:
            misses.append(f"{name}: no {' or '.join(sorted({'high', 'low'} - set(cells)))} cell")
            continue
        wrong = [(inst, master) for inst, master in ((cells["high"], TIE_HIGH), (cells["low"], TIE_LOW))
                 if design.components[inst].master != master]
        for inst, master in wrong:
            misses.append(f"{name}: {inst} is a {design.components[inst].master}, not {master}")
        if wrong:
            continue
        whole[bit] = cells
        high, low = design.centre(cells["high"]), design.centre(cells["low"])
        if high is None or low is None:
            misses.append(f"{name}: {cells['high' if high is None else 'low']} is not placed")
        elif abs(high[0] - low[0]) + abs(high[1] - low[1]) > PAIR_REACH:
            misses.append(f"{name}: {cells['high']} and {cells['low']} are "
                          f"{abs(high[0] - low[0]) + abs(high[1] - low[1]):.1f} um apart, over {PAIR_REACH:g} um")
    version, unclear = read_bits(design, whole)
    for bit, count in sorted(unclear.items()):
        misses.append(f"revision bit {bit} (IDCODE {28 + bit}): {count} of the pair's outputs have loads, "
                      f"one expected")
    if version is not None and expected is not None and version != expected:
        misses.append(f"the metal sets version {version}, the package's REVISION is {expected}")
    if moves is None or len(whole) != 4:
        return version, None, None

    # The base is the DEF with every listed pin put back, so bits that the list leaves alone read as the metal.
    before, _ = read_bits(View(design, {pin: move.source for pin, move in moves.items()}), pairs)
    after, unclear = read_bits(View(design, {pin: move.target for pin, move in moves.items()}), pairs)
    for bit, count in sorted(unclear.items()):
        misses.append(f"the change list leaves revision bit {bit} with {count} loaded outputs, one expected")
    if after is not None and version is not None and after != version:
        misses.append(f"the metal sets version {version}, the change list leads to version {after}")
    return version, before, after


def utilization(design, l_area, leave_out):
    area = 0.0
    for inst, component in design.components.items():
        kind = design.masters[component.master]["class"]
        if inst in leave_out or not (kind == "BLOCK" or kind.startswith("CORE") and kind != "CORE SPACER"):
            continue
        width, height = design.masters[component.master]["size"]
        area += width * height
    return area, 100.0 * area / l_area


def write_table(path, def_path, run, design, points, clusters, taken):
    header = ("Cluster", "Point x (um)", "Point y (um)", "Cells x (um)", "Cells y (um)", "Taken")
    rows = []
    for cluster, point in sorted(points.items(), key=lambda item: (item[1][1], item[1][0])):
        boxes = [design.box(inst) for inst in clusters[cluster].values()]
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        used = ", ".join(role for role, inst in sorted(clusters[cluster].items()) if inst in taken)
        rows.append((f"``{cluster}``", f"{point[0]:.3f}", f"{point[1]:.3f}", f"{centre[0]:.3f}", f"{centre[1]:.3f}",
                     used or "-"))
    widths = [max(len(column) for column in columns) for columns in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f".. Generated by scripts/check_spares.py from {os.path.basename(def_path)} of run {run}; edit the script",
        "   or the layout, not this file.",
        "",
        "Each cluster is named after its lattice point. The table gives the point and the centre of the",
        "bounding box of the cluster's cells, in um from the die's southwest corner. Taken names the",
        "cells that a metal-only change has put to use.",
        "",
        rule,
    ]
    for values in [header, None] + rows + [None]:
        lines.append(rule if values is None else "  ".join(v.ljust(w) for v, w in zip(values, widths)).rstrip())
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--package", default=os.path.join(root, "rtl", "sdd_pkg.sv"))
    parser.add_argument("--core-origin", type=float, help="um; from the rows by default")
    parser.add_argument("--core-side", type=float, help="um; the die less the origin on each side by default")
    parser.add_argument("--table", help="RST table of the clusters, written when the check passes")
    parser.add_argument("--run", help="run named in the table's header")
    parser.add_argument("--changes", help="change list of a metal-only change made on the layout")
    args = parser.parse_args()
    if args.table and not args.run:
        raise CheckError("--table needs --run")

    changes = Changes(args.changes) if args.changes else None
    design = Design(args.def_file, [args.tech_lef] + args.cell_lefs)
    misses = []
    moves, taken, new_nets = resolve_changes(design, changes, misses) if changes else ({}, [], [])

    # core outline
    if not design.rows:
        raise CheckError(f"no ROW in {args.def_file}")
    origin = args.core_origin if args.core_origin is not None else min(
        min(row[0], row[1]) for row in design.rows) / design.units
    side = args.core_side if args.core_side is not None else design.die - 2 * origin
    outside = [row for row in design.rows if min(row[0], row[1]) / design.units < origin - 1e-6
               or max(row[0] + row[2], row[1]) / design.units > origin + side + 1e-6]
    if outside:
        misses.append(f"{len(outside)} rows reach outside the core, {side:.3f} um square from "
                      f"({origin:.3f}, {origin:.3f})")
    macro_boxes = [design.box(inst) for inst, component in design.components.items()
                   if design.masters[component.master]["class"] == "BLOCK"]
    if None in macro_boxes:
        raise CheckError("a macro is not placed")
    pitch, notch, points = plan_points(origin, side, macro_boxes)
    print(f"check_spares: core {side:.3f} um square from ({origin:.3f}, {origin:.3f}), notch from "
          f"({notch[0]:.3f}, {notch[3]:.3f}), {len(macro_boxes)} macros, lattice pitch {pitch:.3f} um")

    clusters, complete, statuses = check_clusters(design, points, misses, moves)
    found = sum(1 for cluster in points if cluster in clusters)
    cells = sum(len(clusters[cluster]) for cluster in clusters)
    listed = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())) or "none"
    print(f"check_spares: {len(points)} clusters planned, {found} found, {len(complete)} complete; "
          f"{cells} spare cells ({listed})")

    # spares and pins of the change list
    if changes:
        print(f"check_spares: change list {args.changes}: {len(changes.spares)} spares taken, "
              f"{len(changes.nets)} nets added, {len(changes.moves)} pins moved")
        check_spare_sources(design, moves, taken, misses)
        before = len(misses)
        check_changes(design, moves, new_nets, misses)
        for inst in taken:
            match = SPARE_NAME.match(inst)
            cluster = f"spare_x{match.group(1)}y{match.group(2)}"
            place = f" at ({points[cluster][0]:.3f}, {points[cluster][1]:.3f})" if cluster in points else ""
            wrong = sum(1 for (moved, pin), move in moves.items()
                        if moved == inst and design.net_of.get((moved, pin)) != move.target)
            print(f"check_spares: spare used: {inst} ({design.components[inst].master}) of {cluster}{place}: "
                  f"{spare_pins(design, inst)}; {f'{wrong} pins not as listed' if wrong else 'as listed'}")
        print(f"check_spares: pins and nets of the change list: "
              f"{'as listed' if len(misses) == before else f'{len(misses) - before} misses'}")

    # flops of the clk domain
    pads = {}
    for port in ("clk", "scan_en"):
        pad = [inst for inst, name in design.port_pads.items() if name == port]
        if len(pad) != 1:
            raise CheckError(f"port {port} joins {len(pad)} pad cells, one expected")
        pads[port] = pad[0]
    flops, constant, reset, count = clock_domain(design, pads["clk"])
    print(f"check_spares: clk domain reset {describe_root(design, reset)}, on {count} of the {flops} "
          f"functional scan flops clocked from clk ({constant} with RESET_B tied)")
    levels = check_flops(design, clusters, pads, reset, misses, moves)
    if levels:
        spread = ", ".join(f"{depth} levels {number}" for depth, number in sorted(levels.items()))
        print(f"check_spares: spare flops on the clk tree: {sum(levels.values())} ({spread})")

    # distance from each register to the nearest spare of each type
    registers = [(inst, design.centre(inst)) for inst, component in design.components.items()
                 if REGISTER.match(component.master) and not SPARE_NAME.match(inst)]
    registers = [(inst, centre) for inst, centre in registers if centre is not None]
    print(f"check_spares: {len(registers)} placed functional registers, each against the nearest spare of each type")
    for master in sorted(set(ROLES.values())):
        spares = [design.centre(clusters[cluster][role]) for cluster in sorted(complete)
                  for role, role_master in ROLES.items()
                  if role_master == master and clusters[cluster][role] not in taken]
        if not spares or not registers:
            continue
        worst, name = max((min(abs(x - sx) + abs(y - sy) for sx, sy in spares), inst)
                          for inst, (x, y) in registers)
        print(f"check_spares: {master}: {len(spares)} spares, farthest register {worst:.1f} um from one ({name})")

    # utilization as the floorplan check counts it: cells and macros over the L
    l_area = 8.0 / 9.0 * side * side
    spare_cells = {inst for cells_of in clusters.values() for inst in cells_of.values()} - set(taken)
    area, share = utilization(design, l_area, spare_cells)
    area_all, share_all = utilization(design, l_area, set())
    print(f"check_spares: utilization over the L ({l_area:.0f} um2, cells and macros, spacers left out): "
          f"{share:.2f}% without the spares ({area:.0f} um2), {share_all:.2f}% with them ({area_all:.0f} um2)")

    # revision field
    try:
        expected = read_revision(args.package)
    except CheckError as error:
        misses.append(str(error))
        expected = None
    version, before, after = check_revision(design, expected, misses, moves if changes else None)
    print(f"check_spares: version set by the metal {'unread' if version is None else version}, package REVISION "
          f"{'unread' if expected is None else expected}")
    if changes:
        print(f"check_spares: the change list leads from version {'unread' if before is None else before} "
              f"to version {'unread' if after is None else after}")

    for miss in misses:
        print(f"check_spares: FAIL: {miss}")
    if misses:
        print(f"check_spares: FAIL: {len(misses)} misses{', table not written' if args.table else ''}")
        sys.exit(1)
    if args.table:
        write_table(args.table, args.def_file, args.run, design, points, clusters, set(taken))
        print(f"check_spares: {args.table} written")
    print("check_spares: pass")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, PadRingError) as error:
        print(f"check_spares: FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"check_spares: FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
