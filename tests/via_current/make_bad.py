#!/usr/bin/env python3
"""Copy of a final DEF with one pad strap landing cut into a one-row sliver and the rest."""
import argparse
import re
import sys


def fail(message):
    print(f"make_bad: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--at", nargs=2, type=float, default=(335.88, 2155.0), metavar=("X", "Y"),
                        help="centre in um of the landing's via array (default: the west VSS pad's ring landing)")
    args = parser.parse_args()

    try:
        with open(args.good) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {args.good}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS in {args.good}")
    units = int(units.group(1))
    x, y = (round(value * units) for value in args.at)

    # the landing and its via
    placed = re.findall(rf"^(\s+NEW TopMetal1 0 \+ SHAPE STRIPE \( {x} {y} \) (pad_via_\d+x\d+))( ;)?$", text, re.M)
    if len(placed) != 1:
        fail(f"{len(placed)} pad strap vias at ({args.at[0]:.3f}, {args.at[1]:.3f}), expected 1")
    line, name, end = placed[0]
    found = re.search(rf"^    - {name} (\+ VIARULE .*\+ ROWCOL (\d+) (\d+)\s*;)$", text, re.M)
    if not found:
        fail(f"no VIAS entry for {name}")
    rule, rows, cols = found.group(1), int(found.group(2)), int(found.group(3))
    pitch = round(1.96 * units)

    # The long side of the array runs across the strap. Its last row or column of cuts becomes
    # the sliver, the one before is left empty, as beside a core strap's own via, and the rest stays.
    across_y = rows >= cols
    count = rows if across_y else cols
    if count < 4:
        fail(f"{name} has {count} rows across the strap, too few to cut")
    sliver_at = round((count - 1) / 2 * pitch)
    rest_at = round(-pitch)
    sliver_name, rest_name = f"{name}_sliver_1", f"{name}_rest_{count - 2}"
    if across_y:
        sliver_rule = re.sub(r"ROWCOL \d+ (\d+)", r"ROWCOL 1 \1", rule)
        rest_rule = re.sub(r"ROWCOL \d+ (\d+)", rf"ROWCOL {count - 2} \1", rule)
        sliver_point, rest_point = (x, y + sliver_at), (x, y + rest_at)
    else:
        sliver_rule = re.sub(r"ROWCOL (\d+) \d+", r"ROWCOL \1 1", rule)
        rest_rule = re.sub(r"ROWCOL (\d+) \d+", rf"ROWCOL \1 {count - 2}", rule)
        sliver_point, rest_point = (x + sliver_at, y), (x + rest_at, y)

    # new vias
    vias = re.search(r"^VIAS (\d+) ;$", text, re.M)
    if not vias:
        fail(f"no VIAS section in {args.good}")
    text = text[:vias.start()] + f"VIAS {int(vias.group(1)) + 2} ;\n" \
        + f"    - {sliver_name} {sliver_rule}\n    - {rest_name} {rest_rule}\n" + text[vias.end() + 1:]
    indent = re.match(r"\s+", line).group(0)
    pieces = (f"{indent}NEW TopMetal1 0 + SHAPE STRIPE ( {sliver_point[0]} {sliver_point[1]} ) {sliver_name}\n"
              f"{indent}NEW TopMetal1 0 + SHAPE STRIPE ( {rest_point[0]} {rest_point[1]} ) {rest_name}{end}")
    text = text.replace(line + end, pieces, 1)
    with open(args.bad, "w") as stream:
        stream.write(text)
    print(f"make_bad: {name} at ({x / units:.3f}, {y / units:.3f}) cut into {sliver_name} at "
          f"({sliver_point[0] / units:.3f}, {sliver_point[1] / units:.3f}) and {rest_name} at "
          f"({rest_point[0] / units:.3f}, {rest_point[1] / units:.3f})")


if __name__ == "__main__":
    main()
