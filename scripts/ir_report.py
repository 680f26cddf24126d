#!/usr/bin/env python3
"""Hand-off IR report: worst static drop per rail and load, and a PNG map of each."""
import argparse
import math
import os
import re
import sys

import numpy

from png_text import TextError, stamp, text_masks, write_png

RAILS = ["VDD", "VSS"]
NOMINAL = 1.2
# Pixels of 8 um, just over the 7.56 um pitch of each supply's rails, so that every row of pixels
# holds terminals. Finer pixels leave grey stripes between the rails.
PIXEL_SIZE = 8.0
BAR = 24
MARGIN = 12
FONT = 1


def fail(message):
    print(f"ir_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path) as table:
        header = table.readline().strip().split(",")
    expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    if header != expected:
        fail(f"{path}: header {header}, expected {expected}")
    names = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=(0,), dtype=str)
    values = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=(3, 4, 5))
    if values.ndim != 2 or len(values) == 0:
        fail(f"{path}: no points")
    return names, values[:, 0], values[:, 1], values[:, 2]


def supply_voltage(log_path, rail):
    if not os.path.isfile(log_path):
        fail(f"missing {log_path}")
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^Supply voltage\s*:\s*(\S+) V", line)
            if match:
                return float(match.group(1))
    fail(f"{log_path}: no supply voltage of {rail}")


# Blue through green and yellow to red, for 0 to 1
def colours(level):
    stops = numpy.array([[0.0, 30, 40, 140], [0.33, 30, 160, 90], [0.66, 240, 210, 40], [1.0, 200, 30, 30]])
    result = numpy.empty(level.shape + (3,), dtype=numpy.uint8)
    for channel in range(3):
        result[..., channel] = numpy.interp(level, stops[:, 0], stops[:, channel + 1])
    return result


# Ticks on a 1, 2 or 5 step, at most eight, and the worst drop at the top of the bar
def tick_values(worst):
    base = 10 ** math.floor(math.log10(worst / 7))
    step = next(base * factor for factor in (1, 2, 5, 10) if worst / (base * factor) <= 7)
    return [step * index for index in range(int(worst / step) + 1)], step


# Each pixel shows the worst drop of the points in it. The bar on the right runs from no drop at the
# bottom to the worst drop at the top, labelled in mV and in % of the nominal supply.
def drop_map(path, x, y, drop, die, worst, title):
    pixels = math.ceil(die / PIXEL_SIZE)
    columns = numpy.clip((x / die * pixels).astype(int), 0, pixels - 1)
    rows = numpy.clip(((1.0 - y / die) * pixels).astype(int), 0, pixels - 1)
    grid = numpy.full((pixels, pixels), -1.0)
    numpy.maximum.at(grid, (rows, columns), drop)

    ticks, step = tick_values(worst * 1000)
    decimals = max(0, -math.floor(math.log10(step) + 1e-9))
    labels = [(f"{value:.{decimals}f} mV", f"{value / (NOMINAL * 1000) * 100:.2f}%") for value in ticks]
    labels.append((f"{worst * 1000:.2f} mV", f"{worst / NOMINAL * 100:.3f}%"))
    volts_width = max(len(volts) for volts, _ in labels)
    percent_width = max(len(percent) for _, percent in labels)
    strings = [volts.rjust(volts_width) + "  " + percent.rjust(percent_width) for volts, percent in labels]
    footer = f"Pixels of {die / pixels:.2f} um, grey where no instance terminal lies"
    masks = text_masks([title, footer] + strings, FONT)
    title_mask, footer_mask, tick_masks = masks[0], masks[1], masks[2:]
    text_height = title_mask.shape[0]

    top = MARGIN + text_height + MARGIN
    bar_left = MARGIN + pixels + 8
    label_left = bar_left + BAR + 8
    width = max(label_left + max(mask.shape[1] for mask in tick_masks), MARGIN + footer_mask.shape[1]) + MARGIN
    height = top + pixels + MARGIN + text_height + MARGIN
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    stamp(image, title_mask, MARGIN, MARGIN)

    area = image[top:top + pixels, MARGIN:MARGIN + pixels]
    covered = grid >= 0
    area[covered] = colours(grid[covered] / worst)
    area[~covered] = (235, 235, 235)

    bar = numpy.linspace(1.0, 0.0, pixels)[:, None].repeat(BAR, axis=1)
    image[top:top + pixels, bar_left:bar_left + BAR] = colours(bar)
    marks = [top + round((1.0 - value / (worst * 1000)) * (pixels - 1)) for value in ticks + [worst * 1000]]
    for index, (row, mask) in enumerate(zip(marks, tick_masks)):
        # a round tick too close to the worst drop's label gives way to it
        if index < len(ticks) and row - marks[-1] < 2 * text_height:
            continue
        image[row, bar_left + BAR:bar_left + BAR + 5] = 0
        stamp(image, mask, label_left, row - text_height // 2)
    stamp(image, footer_mask, MARGIN, top + pixels + MARGIN)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", action="append", required=True, help="NAME=FOLDER of the sign-off's ir/")
    parser.add_argument("--die", type=float, required=True, help="die side in um")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, help="folder for ir.txt and the pictures")
    args = parser.parse_args()

    lines = [f"Static IR drop of run {args.run}, worst point of each rail and load",
             "drop in mV and % of the supply; location in um from the die's southwest corner",
             "maps: each pixel the worst drop under it, grey where no instance terminal lies (over the SRAMs)", ""]
    lines.append(f"{'load':<12} {'rail':<4} {'drop':>8} {'%':>7}  {'at':<20} {'instance'}")
    for entry in args.load:
        if "=" not in entry:
            fail(f"--load {entry}: NAME=FOLDER expected")
        name, folder = entry.split("=", 1)
        for rail in RAILS:
            names, x, y, volts = read_voltages(os.path.join(folder, f"{rail}.voltage.csv"))
            supply = supply_voltage(os.path.join(folder, f"{rail}.log"), rail)
            drop = supply - volts if rail == "VDD" else volts
            index = int(numpy.argmax(drop))
            worst = float(drop[index])
            if worst <= 0.0:
                fail(f"{folder}/{rail}.voltage.csv: no drop at all")
            picture = os.path.join(args.out, f"ir_{name}_{rail}.png")
            drop_map(picture, x, y, drop, args.die, worst, f"Static IR drop on {rail}, {name} load, run {args.run}")
            lines.append(f"{name:<12} {rail:<4} {worst * 1000:8.2f} {worst / NOMINAL * 100:6.3f}%  "
                         f"({x[index]:.2f}, {y[index]:.2f})  {names[index]}")
            lines.append(f"{'':<17} {len(drop)} points, map {os.path.basename(picture)} "
                         f"(blue no drop, red {worst * 1000:.2f} mV)")
    with open(os.path.join(args.out, "ir.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"ir_report: {len(args.load)} loads, {os.path.join(args.out, 'ir.txt')}")


if __name__ == "__main__":
    try:
        main()
    except TextError as error:
        fail(error)
