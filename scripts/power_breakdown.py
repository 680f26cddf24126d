#!/usr/bin/env python3
"""Power of one sign-off power run by unit and by kind, from its report and per-instance table."""
import argparse
import collections
import json
import re
import sys

FIGURES = ("power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SHARED = "clock tree, shared"
KINDS = ("clock tree", "clock gates", "reg internal", "reg outputs", "logic", "SRAMs", "pads", "other")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
LATCH_PINS = {"GATE", "GATE_N"}
# inputs that carry a clock through a cell of the tree
CLOCK_THROUGH = {"A", "A0", "A1", "CLK"}

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
LATCH = re.compile(r"sg13g2_dl[hl]")
PAD_CELL = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
TIE = re.compile(r"sg13g2_tie")


def fail(message):
    print(f"power_breakdown: {message}")
    sys.exit(1)


def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        where = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                instance, cell, *watts = (fields[k] for k in where)
                rows.append((instance, cell, *(float(value) for value in watts)))
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.strip()[:120]}")
    if not rows:
        fail(f"{path} has no instances")
    return rows


NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def read_netlist(path):
    """Cell, input nets and output nets of every instance of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";")
    instances = {}
    for statement in body:
        head = statement.lstrip().split(None, 1)[0] if statement.strip() else ""
        if head in ("", "module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0",
                    "supply1") or head.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: statement not understood: {' '.join(statement.split())[:120]}")
        cell, name, pins = match.groups()
        inputs, outputs = [], []
        for pin, expression in PIN.findall(pins):
            nets = [net.rstrip() for net in NET.findall(expression) if "'" not in net]
            (outputs if pin in OUTPUT_PINS else inputs).extend((pin, net.lstrip("\\")) for net in nets)
        instances[name.lstrip("\\")] = (cell, inputs, outputs)
    return instances


def unit_of_name(name):
    """The unit of a hierarchical instance or net name, or None for a name of the top level."""
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "u_core" if parts[0] == "u_core" and len(parts) == 2 else None
    if not parts[1].startswith("u_"):
        return "u_core"
    if parts[1] in ("u_dict", "u_store") and len(parts) > 3 and parts[2].startswith("u_"):
        return ".".join(parts[1:3])
    return parts[1]


def top_unit(name, cell):
    if PAD_CELL.match(cell) or re.match(r"(u_pad_|u_bond_|IO_FILL_)", name):
        return "pads"
    if name.startswith("spare_"):
        return "spares"
    if PHYSICAL.match(cell) and not name.startswith("ANTENNA_"):
        return "fill"
    return None


def place_units(rows, netlist, clock_cells):
    """Unit of each instance: by its name, else by the units that its outputs drive, else by its drivers.
    A clock tree cell that feeds several units is shared."""

    def join(name, found):
        if name in clock_cells and len(set(found)) > 1:
            return SHARED
        return majority(found)

    units = {}
    for name, cell, *_ in rows:
        unit = top_unit(name, cell) or unit_of_name(name)
        if unit is not None:
            units[name] = unit
        elif name not in netlist:
            fail(f"instance {name} ({cell}) is in the power table but not in the netlist")

    sinks = collections.defaultdict(list)
    drivers = {}
    for name, (cell, inputs, outputs) in netlist.items():
        for _, net in inputs:
            sinks[net].append(name)
        for _, net in outputs:
            drivers[net] = name

    def sink_units(name):
        found = []
        for _, net in netlist[name][2]:
            found.extend(units[sink] for sink in sinks[net] if sink in units)
        return found

    # named output nets first
    for name, (cell, inputs, outputs) in netlist.items():
        if name not in units:
            named = [unit_of_name(net) for _, net in outputs if unit_of_name(net)]
            if named:
                units[name] = named[0]

    # then backwards from the sinks, each cell once all of its sinks are placed
    waiting = {}
    ready = collections.deque()
    for name in netlist:
        if name not in units:
            count = sum(1 for _, net in netlist[name][2] for sink in sinks[net] if sink not in units)
            waiting[name] = count
            if count == 0:
                ready.append(name)
    while ready:
        name = ready.popleft()
        if name in units:
            continue
        found = sink_units(name)
        if found:
            units[name] = join(name, found)
        for _, net in netlist[name][1]:
            driver = drivers.get(net)
            if driver in waiting and driver not in units:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)

    # loops and loose ends: the placed sinks, then the drivers
    for pick in (sink_units, lambda name: [units[drivers[net]] for _, net in netlist[name][1]
                                           if drivers.get(net) in units]):
        changed = True
        while changed:
            changed = False
            for name in netlist:
                if name not in units:
                    found = pick(name)
                    if found:
                        units[name] = join(name, found)
                        changed = True
    return units


def majority(found):
    counts = collections.Counter(found)
    return max(sorted(counts), key=counts.get)


def clock_network(netlist):
    """Cells between the clock pads and the clock pins of registers, gates and macros."""
    drivers = {net: name for name, (_, _, outputs) in netlist.items() for _, net in outputs}
    seen = set()
    nets = [net for cell, inputs, _ in netlist.values() for pin, net in inputs
            if pin in CLOCK_PINS or (pin in LATCH_PINS and LATCH.match(cell))]
    while nets:
        driver = drivers.get(nets.pop())
        if driver is None or driver in seen:
            continue
        cell, inputs, _ = netlist[driver]
        if SEQUENTIAL.match(cell) or PAD_CELL.match(cell) or cell.startswith("RM_IHPSG13_"):
            continue
        seen.add(driver)
        nets.extend(net for pin, net in inputs if pin in CLOCK_THROUGH)
    return seen


def kind_of(name, cell, clock_cells):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if PAD_CELL.match(cell):
        return "pads"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "reg"
    if name in clock_cells:
        return "clock tree"
    if PHYSICAL.match(cell) or TIE.match(cell):
        return "other"
    if cell.startswith("sg13g2_"):
        return "logic"
    fail(f"instance {name} has a cell of no known kind: {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run with the power check")
    parser.add_argument("--netlist", help="the final netlist that the run analysed; default: the run's own copy")
    parser.add_argument("--period-ns", type=float, default=10.0, help="clk period of the workload")
    args = parser.parse_args()

    figures = read_figures(f"{args.run}/report.json")
    rows = read_table(f"{args.run}/power/instances.tsv")
    netlist = read_netlist(args.netlist or f"{args.run}/layout/final.v")
    clock_cells = clock_network(netlist)
    units = place_units(rows, netlist, clock_cells)

    by_unit = collections.defaultdict(lambda: collections.Counter())
    cells = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        unit = units.get(name)
        if unit is None:
            fail(f"instance {name} ({cell}) cannot be placed in a unit")
        kind = kind_of(name, cell, clock_cells)
        if kind == "SRAMs":
            unit = "SRAMs"
        if kind == "reg":
            by_unit[unit]["reg internal"] += (internal + leakage) * 1e3
            by_unit[unit]["reg outputs"] += switching * 1e3
        else:
            by_unit[unit][kind] += total * 1e3
        cells[unit] += 1

    power = figures["power_mw"]
    table_total = sum(sum(kinds.values()) for kinds in by_unit.values())
    if abs(table_total - power) > 0.01 * power:
        fail(f"the instances add up to {table_total:.3f} mW, the run's power_mw is {power:.3f}")

    core = power - figures["pad_power_mw"]
    window = figures["workload_ns"]
    name = json.load(open(f"{args.run}/report.json")).get("name", args.run)
    print(f"power_breakdown: {name}: {len(rows)} instances, {len(units)} placed")
    print(f"figures: power {power:.3f} mW, pads {figures['pad_power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, "
          f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
          f"macro {figures['macro_power_mw']:.3f}")
    print(f"core: {core:.3f} mW over {window:.0f} ns ({window / args.period_ns:.0f} clk cycles of "
          f"{args.period_ns:g} ns), core energy {core * window * 1e-6:.3f} uJ")

    width = max(len(unit) for unit in by_unit) + 2
    head = f"{'unit':<{width}}{'cells':>8}" + "".join(f"{kind:>13}" for kind in KINDS) + f"{'total mW':>11}{'share':>8}"
    print()
    print(head)
    print("-" * len(head))
    kind_total = collections.Counter()
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        kinds = by_unit[unit]
        kind_total.update(kinds)
        total = sum(kinds.values())
        print(f"{unit:<{width}}{cells[unit]:>8}" + "".join(f"{kinds[kind]:>13.3f}" for kind in KINDS)
              + f"{total:>11.3f}{100 * total / table_total:>7.1f}%")
    print("-" * len(head))
    print(f"{'all':<{width}}{sum(cells.values()):>8}" + "".join(f"{kind_total[kind]:>13.3f}" for kind in KINDS)
          + f"{table_total:>11.3f}{100.0:>7.1f}%")

    print(f"sign-off groups: clock {figures['clock_power_mw']:.3f} mW against clock tree and gates "
          f"{kind_total['clock tree'] + kind_total['clock gates']:.3f}, sequential "
          f"{figures['sequential_power_mw']:.3f} against registers "
          f"{kind_total['reg internal'] + kind_total['reg outputs']:.3f}")
    print()
    print(f"{'kind':<16}{'mW':>10}{'share':>8}{'of core':>9}")
    for kind in sorted(KINDS, key=lambda kind: -kind_total[kind]):
        core_share = "" if kind == "pads" else f"{100 * kind_total[kind] / core:>8.1f}%"
        print(f"{kind:<16}{kind_total[kind]:>10.3f}{100 * kind_total[kind] / table_total:>7.1f}%{core_share}")


if __name__ == "__main__":
    main()
