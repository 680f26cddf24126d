#!/usr/bin/env python3
"""Coverage exclusions for the hold arms of clock-gated register groups, printed as TOML."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

REASON = ("hold arm of a register group whose clock gate opens only on that same load condition, "
          "or with scan_en, which functional runs hold at 0")


def fail(message):
    sys.exit(f"coverage_hold_arms: {message}")


def without_comments(text):
    """The code with comments blanked, on the same lines, as the sign-off reads it."""
    return re.sub(r'("(?:\\.|[^"\\\n])*")|//[^\n]*|/\*.*?\*/',
                  lambda m: m[1] or " " + "\n" * m[0].count("\n"), text, flags=re.S)


def squeeze(text):
    return "".join(text.split())


def bracketed(code, start, opening="(", closing=")"):
    """End of the bracket that opens at start, just past its closing one."""
    depth, at = 0, start
    while at < len(code):
        depth += {opening: 1, closing: -1}.get(code[at], 0)
        at += 1
        if depth == 0:
            return at
    fail(f"unbalanced {opening} at offset {start}")


def condition(text):
    """A condition without spaces and without brackets around the whole of it."""
    text = squeeze(text)
    while text.startswith("(") and bracketed(text, 0) == len(text):
        text = text[1:-1]
    return text


def matching_end(code, start):
    """Offset just past the `end` that closes the `begin` at start."""
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", code[start:]):
        depth += 1 if word[1] == "begin" else -1
        if depth == 0:
            return start + word.end()
    fail(f"no end for the begin at offset {start}")


class Module:
    def __init__(self, name, path, code, first_line):
        self.name, self.path, self.code, self.first_line = name, path, code, first_line
        self.lines = code.split("\n")

    def line_of(self, offset):
        return self.first_line + self.code.count("\n", 0, offset)

    def text_of(self, number):
        return " ".join(self.lines[number - self.first_line].split())

    def matches(self, text):
        """Numbers of the lines whose text contains text, spaces aside, as the sign-off matches."""
        wanted = squeeze(text)
        return [self.first_line + k for k, line in enumerate(self.lines) if wanted and wanted in squeeze(line)]

    def gates(self):
        """{gated clock: (gate, enable)} of the register-group gates."""
        found = {}
        for match in re.finditer(r"\bsdd_clock_gate\s+(\w+)\s*\(", self.code):
            args = self.code[match.end() - 1:bracketed(self.code, match.end() - 1)]
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", args):
                pins[pin[1]] = args[pin.end():bracketed(args, pin.end() - 1) - 1]
            if "enable" not in pins or "gclk" not in pins:
                fail(f"{self.path}:{self.line_of(match.start())}: cannot read the gate {match[1]}")
            if match[1].startswith("u_cg_"):
                found[squeeze(pins["gclk"])] = (match[1], condition(pins["enable"]))
        return found

    def hold_arms(self):
        """(line, gate) of each hold arm.

        The block's first `if`, or the `else if` after its reset arm, has the enable of the gate
        of its clock as its condition. That clock runs only while the condition holds or scan_en
        is high, so the arm's implicit else never runs in functional simulation.
        """
        gates = self.gates()
        header = re.compile(r"\balways_ff\s*@\s*\(\s*posedge\s+([\w\[\]]+)\s*"
                            r"(?:(?:or|,)\s*(?:negedge|posedge)\s+(\w+)\s*)?\)\s*begin\b(?:\s*:\s*\w+)?")
        arms = []
        for block in header.finditer(self.code):
            clock, reset = squeeze(block[1]), block[2]
            if clock not in gates:
                continue
            gate, enable = gates[clock]
            at = block.end()
            statement = re.compile(r"\s*if\s*\(").match(self.code, at)
            if not statement:
                continue
            close = bracketed(self.code, statement.end() - 1)
            first = condition(self.code[statement.end() - 1:close])
            if reset and first in (f"!{reset}", f"~{reset}"):
                opening = re.compile(r"\s*begin\b").match(self.code, close)
                if not opening:
                    continue
                after = matching_end(self.code, opening.end() - len("begin"))
                statement = re.compile(r"\s*else\s+if\s*\(").match(self.code, after)
                if not statement:
                    continue
                close = bracketed(self.code, statement.end() - 1)
                first = condition(self.code[statement.end() - 1:close])
            if first == enable:
                arms.append((self.line_of(statement.end() - 1), gate))
        return arms


def modules(design_path):
    design = json.loads(Path(design_path).read_text())
    root = Path(design_path).parent
    found = {}
    for name in design["files"]:
        code = without_comments((root / name).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", code, re.S):
            first_line = code.count("\n", 0, match.start()) + 1
            found[match[1]] = Module(match[1], name, match[0], first_line)
    return found


def exclusions(found):
    """{module: [texts]} of the arms that a text pins, and a line for each arm that none pins.

    The sign-off leaves out every line of the module whose text contains an entry's text, so an
    arm whose line text is also on another line cannot be excluded alone and stays in coverage.
    """
    pinned, left = {}, []
    for name, module in sorted(found.items()):
        for number, gate in module.hold_arms():
            text = module.text_of(number)
            others = [line for line in module.matches(text) if line != number]
            if others:
                left.append(f"{module.path}:{number} {name} ({gate}): '{text}' is also on line "
                            + ", ".join(map(str, others)))
            else:
                pinned.setdefault(name, []).append(text)
    return pinned, left


def check(config, found, pinned):
    entries = [entry for entry in tomllib.loads(Path(config).read_text()).get("coverage", {}).get("exclude", [])
               if entry.get("reason") == REASON]
    problems = []
    listed = {}
    for entry in entries:
        module = found.get(entry.get("module"))
        if module is None:
            problems.append(f"module {entry.get('module')} is not in the design")
            continue
        for text in entry.get("text", []):
            lines = module.matches(text)
            if len(lines) != 1:
                problems.append(f"{module.name}: '{text}' matches {len(lines)} lines"
                                + (f" ({', '.join(map(str, lines))})" if lines else ""))
            listed.setdefault(module.name, []).append(text)
    for name in sorted(set(listed) | set(pinned)):
        for text in sorted(set(listed.get(name, [])) - set(pinned.get(name, []))):
            problems.append(f"{name}: '{text}' is not a hold arm that a unique text pins")
        for text in sorted(set(pinned.get(name, [])) - set(listed.get(name, []))):
            problems.append(f"{name}: the hold arm '{text}' has no entry")
    for problem in problems:
        print(f"coverage_hold_arms: {problem}", file=sys.stderr)
    total = sum(len(texts) for texts in listed.values())
    if problems:
        fail(f"FAIL: {len(problems)} problems in {total} hold-arm texts of {config}")
    print(f"coverage_hold_arms: pass, {total} hold-arm texts of {config} match one line each")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default="design.json", help="the design's JSON file")
    parser.add_argument("--check", metavar="CONFIG",
                        help="compare the configuration's hold-arm entries with the printed ones, and "
                             "fail unless each of their texts matches exactly one line of its module")
    args = parser.parse_args()

    found = modules(args.design)
    pinned, left = exclusions(found)
    for line in left:
        print(f"coverage_hold_arms: left in coverage, {line}", file=sys.stderr)
    if args.check:
        check(args.check, found, pinned)
        return

    print("# Hold arms of clock-gated register groups, written by scripts/coverage_hold_arms.py")
    for name, texts in sorted(pinned.items()):
        print("[[coverage.exclude]]")
        print(f'module = "{name}"')
        print("text = [" + ", ".join(json.dumps(text) for text in sorted(texts)) + "]")
        print(f'reason = "{REASON}"')
        print()


if __name__ == "__main__":
    main()
