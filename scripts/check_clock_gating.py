#!/usr/bin/env python3
"""Clock-gate structure of a flat gate-level netlist: no protected clock pin behind an idle-unit gate."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

IDLE_GATE = "u_idle_gate"
GROUP_GATE = re.compile(r"(^|\.)u_cg_\w")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
MACRO_CLOCK_PIN = re.compile(r"CLK$")
GENERATE_SCOPE = r"(?:(?:g_\w*|genblk\d+)(?:\[\d+\])*\.)*"

# Modules whose registers never sit behind an idle unit's gate, and why
PROTECTED_MODULES = {
    "sdd_out_port": "output port",
    "sdd_sync": "synchronizer",
    "sdd_reset_sync": "reset synchronizer",
    "sdd_mbist": "MBIST controller",
    "sdd_sram_1p": "SRAM wrapper",
    "sdd_sram_2p": "SRAM wrapper",
}


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<open>[A-Za-z_]\w*)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}"]*)[ \t]*;?'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)\s*;'
    r'|(?P<space>\s+|\\\n)',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.register_clocks = set()
        self.is_register = False
        self.gate_clock = None
        self.gate_out = None
        self.gating = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("input", "inout")]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


def clean(value):
    return value.strip().strip('"').strip()


def read_liberty(path, cells):
    text = Path(path).read_text()
    stack = []
    cell = None
    pin_stack = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read the Liberty text here")
        position = match.end()
        if match.group("open"):
            group = match.group("open")
            if "test_cell" in stack:
                stack.append(group)
                continue
            args = [clean(arg) for arg in match.group("args").split(",")]
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(args[0])
                cells[cell.name] = cell
            elif cell and group in ("pin", "bus", "bundle") and stack.count("cell") == 1:
                name = re.sub(r"\[.*\]$", "", args[0])
                if not pin_stack:
                    cell.pins.setdefault(name, None)
                pin_stack.append(name if not pin_stack else pin_stack[0])
            elif cell and group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.is_register = True
            elif cell and group == "memory":
                cell.is_register = False
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group = stack.pop()
            if "test_cell" in stack:
                continue
            if group in ("pin", "bus", "bundle") and pin_stack:
                pin_stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
        elif match.group("attr") and cell and "test_cell" not in stack:
            attr, value = match.group("attr"), clean(match.group("value"))
            pin = pin_stack[0] if pin_stack else None
            if attr == "direction" and pin:
                cell.pins[pin] = value
            elif attr == "function" and pin:
                cell.functions[pin] = value
            elif attr in ("clocked_on", "enable") and stack and stack[-1] in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.register_clocks.update(re.findall(r"[A-Za-z_]\w*", value))
            elif attr == "clock_gating_integrated_cell":
                cell.gating = True
            elif attr == "clock_gate_clock_pin" and pin and value == "true":
                cell.gate_clock = pin
            elif attr == "clock_gate_out_pin" and pin and value == "true":
                cell.gate_out = pin
    if position != len(text):
        raise CheckError(f"{path}: cannot read the Liberty text after offset {position}")
    if stack:
        raise CheckError(f"{path}: unbalanced braces")


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell that passes its input, else None."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or cell.is_register or cell.gating:
        return None
    function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


# Netlist

NETLIST_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<ident>[A-Za-z_][\w$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=#])",
    re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}
        self.ports = set()
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class NetlistReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        text = Path(path).read_text()
        position = 0
        line = 1
        for match in NETLIST_TOKEN.finditer(text):
            if match.start() != position:
                raise CheckError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            value = match.group(kind)
            if kind != "skip":
                if kind == "escaped":
                    value = value[1:]
                    kind = "ident"
                self.tokens.append((kind, value, line))
            line += value.count("\n") if kind == "skip" else 0
        if position != len(text):
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", None, self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            want = value if value is not None else kind
            raise CheckError(f"{self.path}:{token[2]}: expected {want}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, what):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {what}, found {self.peek()[1]!r}")

    def read(self):
        netlist = Netlist()
        while self.peek()[0] != "end":
            self.take("module")
            if netlist.module is not None:
                self.fail("more than one module: the netlist is not flat")
            netlist.module = self.take(kind="ident")[1]
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(kind="ident")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(netlist)
            self.take("endmodule")
        if netlist.module is None:
            raise CheckError(f"{self.path}: no module")
        return netlist

    def statement(self, netlist):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            self.take()
            width = self.range()
            while True:
                name = self.take(kind="ident")[1]
                netlist.widths[name] = width
                if keyword in ("input", "output", "inout"):
                    netlist.ports.add(name)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            left = self.expression(netlist)
            self.take("=")
            right = self.expression(netlist)
            self.take(";")
            if len(left) != len(right):
                self.fail("an assign of unequal widths")
            for target, source in zip(left, right):
                if target is None:
                    self.fail("an assign to a constant")
                if source is not None and netlist.net(source) != netlist.net(target):
                    netlist.aliases[netlist.net(target)] = netlist.net(source)
        elif self.peek()[0] == "ident":
            cell = self.take()[1]
            if self.peek()[1] == "#":
                self.fail("a parameterized instance in a flat netlist")
            name = self.take(kind="ident")[1]
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take(kind="ident")[1]
                self.take("(")
                pins[pin] = self.expression(netlist) if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
                elif self.peek()[1] != ")":
                    self.fail("expected , or ) in a pin list")
            self.take(")")
            self.take(";")
            if name in netlist.instances:
                self.fail(f"instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
        else:
            self.fail("a statement that this check does not read")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        return (high, low)

    def expression(self, netlist):
        """Bits of one connection, most significant first; None for a constant bit."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            size = re.match(r"(\d*)'", value)
            width = int(size.group(1)) if size and size.group(1) else 1
            return [None] * width
        if kind != "ident":
            self.fail("a net, a constant or a concatenation")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        width = netlist.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# RTL hierarchy

def read_hierarchy(design_path):
    design = json.loads(Path(design_path).read_text())
    root = Path(design_path).resolve().parent
    sources = {}
    for name in design["files"]:
        text = (root / name).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            sources[body.group(1)] = body.group(2)
    if design["top"] not in sources:
        raise CheckError(f"{design_path}: top module {design['top']} not found in its files")
    children = {}
    for module, body in sources.items():
        found = []
        pattern = r"(?:^|[;\s])(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\("
        for match in re.finditer(pattern, body):
            if match.group(1) in sources and match.group(1) != module:
                found.append((match.group(2), match.group(1)))
        children[module] = found
    return design["top"], children


def protected_scopes(top, children):
    """(regular expression over instance names, module, instance path) for each protected instance."""
    scopes = []

    def walk(module, pattern, path, depth):
        if depth > 32:
            raise CheckError("the RTL hierarchy is deeper than 32 levels")
        for instance, child in children.get(module, []):
            child_pattern = pattern + GENERATE_SCOPE + re.escape(instance) + r"\."
            child_path = path + instance + "."
            if child in PROTECTED_MODULES:
                scopes.append((re.compile("^" + child_pattern), child, child_path.rstrip(".")))
            walk(child, child_pattern, child_path, depth + 1)

    walk(top, "", "", 0)
    return scopes


# Trace

def gate_kind(name):
    if IDLE_GATE in name:
        return "idle"
    if GROUP_GATE.search(name):
        return "group"
    return "other"


def check(netlist, cells, scopes, expect_none):
    lines = []
    failures = []

    unknown = sorted({cell for cell, pins in netlist.instances.values()
                      if cell not in cells and any(bits for bits in pins.values())})
    if unknown:
        raise CheckError("cells with connections but no Liberty: " + ", ".join(unknown[:10]))

    loads = defaultdict(list)
    drivers = defaultdict(list)
    registers = []
    gates = []
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if cell.is_register:
            registers.append(name)
        if cell.gating:
            gates.append(name)
        for pin, bits in pins.items():
            if pin not in cell.pins:
                raise CheckError(f"{name}: cell {cell_name} has no pin {pin}")
            direction = cell.pins[pin]
            for bit in bits:
                if bit is None:
                    continue
                net = netlist.net(bit)
                if direction in ("input", "inout"):
                    loads[net].append((name, pin))
                if direction in ("output", "inout"):
                    drivers[net].append((name, pin))
    registers = set(registers)

    scope_registers = defaultdict(int)
    protected = {}
    for register in registers:
        for pattern, module, path in scopes:
            if pattern.match(register):
                protected[register] = f"{PROTECTED_MODULES[module]} {path}"
                scope_registers[module] += 1
                break
    for module, what in PROTECTED_MODULES.items():
        if any(scope_module == module for _, scope_module, _ in scopes) and not scope_registers[module]:
            failures.append(f"no register of any {module} instance ({what}) found: the names do not match the RTL")

    def single_output(name):
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        out_pin = cell.gate_out if cell.gating else cell.outputs()[0]
        bits = pins.get(out_pin, [])
        return [netlist.net(bit) for bit in bits if bit is not None]

    def trace(gate):
        """Registers, macro clock pins and further gates in the fan-out of one gate's output."""
        found = {"registers": set(), "macros": set(), "gates": set(), "problems": []}
        start = single_output(gate)
        if not start:
            found["problems"].append(f"{gate}: its output is not connected")
            return found
        if not loads.get(start[0]):
            found["problems"].append(f"{gate}: its output net {start[0]} has no load")
        todo = list(start)
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.sub(r"\[\d+\]$", "", net) in netlist.ports:
                found["problems"].append(f"{gate}: reaches the port {net}")
            if len(drivers.get(net, [])) > 1:
                found["problems"].append(f"{gate}: net {net} has {len(drivers[net])} drivers")
            for name, pin in loads.get(net, []):
                cell_name = netlist.instances[name][0]
                cell = cells[cell_name]
                if cell.gating and pin == (cell.gate_clock or "CLK"):
                    found["gates"].add(name)
                    todo.extend(single_output(name))
                elif cell.is_register and pin in cell.register_clocks:
                    found["registers"].add(name)
                elif MACRO_CELL.match(cell_name) and MACRO_CLOCK_PIN.search(pin):
                    found["macros"].add(f"{name}/{pin}")
                elif buffer_kind(cell):
                    todo.extend(single_output(name))
                elif not cell.outputs() and not cell.is_register and not MACRO_CELL.match(cell_name):
                    continue
                else:
                    found["problems"].append(f"{gate}: reaches {name}/{pin} ({cell_name}), not a clock pin")
        return found

    traces = {gate: trace(gate) for gate in sorted(gates)}
    idle = [gate for gate in traces if gate_kind(gate) == "idle"]

    lines.append(f"registers {len(registers)}, clock gates {len(gates)}: "
                 f"idle {len(idle)}, group {sum(gate_kind(g) == 'group' for g in gates)}, "
                 f"other {sum(gate_kind(g) == 'other' for g in gates)}")
    lines.append("protected registers: " + ", ".join(
        f"{module} {scope_registers[module]}" for module in PROTECTED_MODULES))
    lines.append("")
    lines.append(f"{'gate':<64} {'kind':<6} {'registers':>9} {'gates':>5} {'macro pins':>10}")
    for gate, found in traces.items():
        lines.append(f"{gate:<64} {gate_kind(gate):<6} {len(found['registers']):>9} "
                     f"{len(found['gates']):>5} {len(found['macros']):>10}")
    lines.append("")

    for gate, found in traces.items():
        failures.extend(found["problems"])
    for gate in idle:
        found = traces[gate]
        behind = defaultdict(list)
        for register in sorted(found["registers"]):
            if register in protected:
                behind[protected[register]].append(register)
        for scope, names in sorted(behind.items()):
            failures.append(f"{gate}: drives the clock of {len(names)} registers of the {scope}, "
                            f"{names[0]} among them")
        for pin in sorted(found["macros"]):
            failures.append(f"{gate}: drives the macro clock pin {pin}")

    gated = set().union(*(found["registers"] for found in traces.values())) if traces else set()
    idle_gated = set().union(*(traces[gate]["registers"] for gate in idle)) if idle else set()
    share = 100.0 * len(gated) / len(registers) if registers else 0.0
    idle_share = 100.0 * len(idle_gated) / len(registers) if registers else 0.0
    lines.append(f"registers behind a clock gate: {len(gated)} of {len(registers)} ({share:.1f}%)")
    lines.append(f"registers behind an idle-unit gate: {len(idle_gated)} of {len(registers)} ({idle_share:.1f}%)")

    if not registers:
        failures.append("the netlist has no register")
    if not idle and not expect_none:
        failures.append("no idle-unit gate (an instance name with u_idle_gate); use --expect-none if none is meant")
    if idle and expect_none:
        failures.append(f"{len(idle)} idle-unit gates where --expect-none says there are none")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist (synthesized or routed)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--design", default="design.json", help="design.json whose RTL names the protected units")
    parser.add_argument("--expect-none", action="store_true", help="pass a netlist with no idle-unit gate")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    lines = [f"netlist {args.netlist}"]
    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        top, children = read_hierarchy(args.design)
        scopes = protected_scopes(top, children)
        if not scopes:
            raise CheckError("no protected instance found in the RTL of " + args.design)
        netlist = NetlistReader(args.netlist).read()
        if netlist.module != top:
            raise CheckError(f"the netlist's module is {netlist.module}, the design's top {top}")
        body, failures = check(netlist, cells, scopes, args.expect_none)
        lines += body
    except (CheckError, OSError, KeyError, ValueError) as error:
        lines.append(f"error: {error}")
        failures = ["the check could not run"]

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("CLOCK GATING " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
