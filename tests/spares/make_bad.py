#!/usr/bin/env python3
"""Bad copies of a DEF with spare clusters, with the number of misses that the spare check must print
for each and a text that each of them contains. Given a change list, the DEF is the layout after the
change, and two more copies undo a listed spare and use an unlisted one."""
import os
import re
import sys

SPARE_FLOP = re.compile(r"^spare_x\d+y\d+_flop_0$")
REVISION_TIE = re.compile(r"u_revision.*g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_")
SPARE_GATE = re.compile(r"^(spare_x\d+y\d+)_(nand2|nor2|inv|aoi21|mux2|xor2|buf)")


def fail(message):
    print(f"make_bad: {message}")
    sys.exit(1)


class Layout:
    """The DEF's lines, its components and the connection part of every net statement."""

    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.readlines()
        self.components = {}
        self.nets = {}
        self.net_of = {}
        section = None
        current = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                setattr(self, section.lower() + "_header", index)
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = current = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                self.components[words[1]] = (words[2], index)
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    current = {"name": words[1], "first": index, "last": index, "pins": [], "done": False}
                    self.nets[(section, words[1])] = current
                    words = words[2:]
                if current is None or current["done"]:
                    continue
                current["last"] = index
                position = 0
                while position < len(words):
                    if words[position] in ("+", ";"):
                        current["done"] = True
                        current["rest"] = " ".join(words[position:])
                        break
                    pin = (words[position + 1], words[position + 2])
                    current["pins"].append(pin)
                    self.net_of[pin] = (section, current["name"])
                    position += 4

    def write(self, path, nets, removed=()):
        """A copy with the connections of the nets given replaced and the components given removed."""
        skip = {self.components[name][1] for name in removed}
        replace = {}
        for key, pins in nets.items():
            net = self.nets[key]
            skip.update(range(net["first"], net["last"] + 1))
            connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
            replace[net["first"]] = f"    - {net['name']} {connections} {net['rest']}\n"
        with open(path, "w") as stream:
            for index, line in enumerate(self.lines):
                if index in replace:
                    stream.write(replace[index])
                elif index == self.components_header and removed:
                    stream.write(f"COMPONENTS {len(self.components) - len(removed)} ;\n")
                elif index not in skip:
                    stream.write(line)

    def pins(self, pin):
        return list(self.nets[self.net_of[pin]]["pins"])

    def net_key(self, name):
        """The NETS key of a net named as the change list names it, without escapes."""
        for candidate in (name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)):
            if ("NETS", candidate) in self.nets:
                return ("NETS", candidate)
        fail(f"net {name} of the change list is not in the DEF")

    def component(self, name):
        for candidate in (name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)):
            if candidate in self.components:
                return candidate
        fail(f"{name} of the change list is no component of the DEF")


def read_changes(path):
    """Spares taken, nets added and pins moved, as (instance, pin, from, to) with None for '-'."""
    spares, nets, moves = [], [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "spare" and len(words) == 2:
                spares.append(words[1])
            elif words[0] == "net" and len(words) == 2:
                nets.append(words[1])
            elif words[0] == "pin" and len(words) == 5:
                moves.append((words[1], words[2], None if words[3] == "-" else words[3],
                              None if words[4] == "-" else words[4]))
            else:
                fail(f"{path}:{number}: unparsed line")
    if not spares or not moves:
        fail(f"{path} takes no spare or moves no pin")
    return spares, nets, moves


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: make_bad.py DEF WORK_DIR [CHANGE_LIST]")
    source, work = sys.argv[1], sys.argv[2]
    changes = read_changes(sys.argv[3]) if len(sys.argv) == 4 else None
    layout = Layout(source)

    # The common cases keep clear of every cluster and revision bit that the change list touches.
    touched = set()
    if changes:
        touched = {layout.component(name) for name in changes[0]}
        touched |= {layout.component(inst) for inst, _, _, _ in changes[2]}
    clusters_touched = {match.group(1) for match in map(SPARE_GATE.match, touched) if match}
    flops = sorted(name for name in layout.components
                   if SPARE_FLOP.match(name) and name[:-len("_flop_0")] not in clusters_touched)
    if not flops:
        fail(f"no spare flops in {source} outside the clusters that the change list touches")
    cluster = flops[0][:-len("_flop_0")]
    functional = next((name for name, (master, _) in layout.components.items()
                       if SCAN_FLOP.match(master) and not name.startswith("spare_") and (name, "Q") in layout.net_of),
                      None)
    if functional is None:
        fail(f"no functional scan flop with its Q on a net in {source}")
    data = layout.net_of[(functional, "Q")]
    cases = []

    # one spare cell removed, with its pins
    removed = f"{cluster}_xor2"
    nets = {}
    for key, net in layout.nets.items():
        if any(inst == removed for inst, _ in net["pins"]):
            nets[key] = [pin for pin in net["pins"] if pin[0] != removed]
    layout.write(os.path.join(work, "missing.def"), nets, [removed])
    cases.append(("missing", "1", f"{cluster} at (", "): no xor2"))

    # a spare gate input on a functional net
    moved = (f"{cluster}_nand2_0", "A")
    tie_net = layout.net_of[moved]
    nets = {tie_net: [pin for pin in layout.pins(moved) if pin != moved], data: layout.pins((functional, "Q")) + [moved]}
    layout.write(os.path.join(work, "gate_input.def"), nets)
    cases.append(("gate_input", "1", f"{moved[0]}/A on {data[1]}, not on a tie of its cluster"))

    # a spare flop's clock on its cluster's tie, and on a data net
    clock = (f"{cluster}_flop_0", "CLK")
    tie = next(pin for pin in layout.pins((f"{cluster}_flop_0", "D")) if pin[1] == "L_LO")
    nets = {layout.net_of[clock]: [pin for pin in layout.pins(clock) if pin != clock],
            layout.net_of[tie]: layout.pins(tie) + [clock]}
    layout.write(os.path.join(work, "clock_tie.def"), nets)
    cases.append(("clock_tie", "1", f"{clock[0]}: CLK from {tie[0]}/L_LO (sg13g2_tielo), not the clk tree"))
    clock = (f"{cluster}_flop_1", "CLK")
    nets = {layout.net_of[clock]: [pin for pin in layout.pins(clock) if pin != clock],
            data: layout.pins((functional, "Q")) + [clock]}
    layout.write(os.path.join(work, "clock_data.def"), nets)
    cases.append(("clock_data", "1", f"{clock[0]}: CLK from {functional}/Q ("))

    # a revision bit that the change list leaves alone taken from the other tie of its pair
    pairs = {}
    for name in layout.components:
        match = REVISION_TIE.search(name)
        if match:
            pairs[(int(match.group(1)) % 28, match.group(2))] = (name, "L_HI" if match.group(2) == "high" else "L_LO")
    if len(pairs) != 8:
        fail(f"{len(pairs)} revision ties in {source}, 8 expected")
    version = 0
    for bit in range(4):
        high = pairs[(bit, "high")]
        if high in layout.net_of and len(layout.pins(high)) > 1:
            version |= 1 << bit
    free = [bit for bit in range(4) if pairs[(bit, "high")][0] not in touched and pairs[(bit, "low")][0] not in touched]
    if not free:
        fail("the change list moves every revision bit")
    bit = free[0]
    used, spare = (pairs[(bit, "high")], pairs[(bit, "low")]) if version >> bit & 1 else \
        (pairs[(bit, "low")], pairs[(bit, "high")])
    nets = {layout.net_of[used]: [spare if pin == used else pin for pin in layout.pins(used)]}
    if spare in layout.net_of:
        nets[layout.net_of[spare]] = [used if pin == spare else pin for pin in layout.pins(spare)]
    layout.write(os.path.join(work, "revision.def"), nets)
    cases.append(("revision", "1", f"the metal sets version {version ^ 1 << bit},"))

    if changes:
        spares, _, moves = changes
        moves = [(layout.component(inst), pin, source_net, target) for inst, pin, source_net, target in moves]

        # a listed spare's tied pins back on their ties
        taken = next((layout.component(name) for name in spares
                      if any(inst == layout.component(name) and source_net for inst, _, source_net, _ in moves)), None)
        if taken is None:
            fail("the change list moves no tied pin of a spare")
        nets = {}
        texts = []
        for inst, pin, source_net, target in moves:
            if inst != taken or source_net is None:
                continue
            if target is not None:
                key = layout.net_key(target)
                nets.setdefault(key, layout.nets[key]["pins"][:]).remove((inst, pin))
            key = layout.net_key(source_net)
            nets.setdefault(key, layout.nets[key]["pins"][:]).append((inst, pin))
            texts.append(f"{inst}/{pin} on {key[1]}, the change list puts it on "
                         f"{layout.net_key(target)[1] if target else 'no net'}")
        layout.write(os.path.join(work, "listed_tied.def"), nets)
        cases.append(("listed_tied", str(len(texts)), *texts))

        # an unlisted spare's input, in the same cluster, on the functional net of the first listed spare input
        home = SPARE_GATE.match(taken).group(1)
        moved = {(inst, pin) for inst, pin, _, _ in moves}
        listed = {layout.component(name) for name in spares}
        tie_nets = {layout.net_of[(f"{home}_tie_{index}", "L_LO")] for index in range(3)}
        other = next((pin for key in sorted(tie_nets) for pin in layout.nets[key]["pins"]
                      if pin[0] not in listed and SPARE_GATE.match(pin[0]) and pin not in moved), None)
        target = next((target for inst, _, source_net, target in moves
                       if inst in listed and source_net and target and target not in changes[1]), None)
        if other is None or target is None:
            fail(f"no unlisted spare input in {home}, or no functional net in the change list")
        target = layout.net_key(target)
        nets = {layout.net_of[other]: [pin for pin in layout.pins(other) if pin != other],
                target: layout.nets[target]["pins"] + [other]}
        layout.write(os.path.join(work, "unlisted_used.def"), nets)
        cases.append(("unlisted_used", "1", f"{other[0]}/{other[1]} on {target[1]}, not on a tie of its cluster"))

    with open(os.path.join(work, "cases.txt"), "w") as stream:
        for case in cases:
            stream.write("\t".join(case) + "\n")
    print(f"make_bad: {len(cases)} copies of {source} in {work}, cluster {cluster}, functional flop {functional}")


if __name__ == "__main__":
    main()
