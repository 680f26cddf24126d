#!/usr/bin/env python3
"""Area of the hold-repair buffers against the standard-cell area of a DEF."""
import argparse
import re
import sys

# Core cells count as in the flow's own hold report. Spacers (the kit's fill and decap cells) are
# left out, and antenna and tap cells are counted.
CORE = re.compile(r"^CORE(?! SPACER)\b")


def fail(message):
    print(f"check_hold_cells: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    units = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        found = re.search(r"^\s*UNITS\s.*?DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M | re.S)
        if found and units is None:
            units = int(found.group(1))
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            header = re.split(r"^\s*(?:PIN|OBS)\b", body, maxsplit=1, flags=re.M)[0]
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", header, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", header, re.M)
            if not kind or not size:
                fail(f"macro {name} in {path} has no CLASS or SIZE")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    if units is None:
        fail("no DATABASE MICRONS in the LEFs (the tech LEF must be among them)")
    if not masters:
        fail("no macros in the LEFs")
    return masters, units


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {' '.join(words)[:80]}")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--limit", type=float, default=8.0, help="percent of the cell area")
    arguments = parser.parse_args()

    masters, units = read_lefs(arguments.lefs)
    components = read_components(arguments.def_file)

    # Areas are summed in database units squared, as the placer does, so the figure matches its report.
    count = 0
    hold_area = 0
    cell_area = 0
    unknown = {}
    for name, master in components:
        if master not in masters:
            if name.startswith("hold"):
                fail(f"hold cell {name} is a {master}, which no LEF defines")
            unknown[master] = unknown.get(master, 0) + 1
            continue
        kind, width, height = masters[master]
        if not CORE.match(kind):
            continue
        area = round(width * units) * round(height * units)
        cell_area += area
        if name.startswith("hold"):
            count += 1
            hold_area += area
    if cell_area == 0:
        fail(f"no standard cells in {arguments.def_file}")

    if unknown:
        listed = ", ".join(f"{master} {number}" for master, number in sorted(unknown.items()))
        print(f"check_hold_cells: not standard cells, as no LEF given defines them: {listed}")
    share = 100.0 * hold_area / cell_area
    print(f"check_hold_cells: {count} hold cells, {hold_area / units ** 2:.0f} um2 of {cell_area / units ** 2:.0f} um2 "
          f"cell area ({share:.2f}%), limit {arguments.limit:g}%")
    if share >= arguments.limit:
        print("check_hold_cells: FAIL")
        sys.exit(1)
    print("check_hold_cells: pass")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
