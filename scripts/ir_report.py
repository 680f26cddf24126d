#!/usr/bin/env python3
"""Hand-off IR report: worst static drop per rail and load, and a PNG map of each."""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

RAILS = ["VDD", "VSS"]
NOMINAL = 1.2
PIXELS = 512
BAR = 24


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


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


# Each pixel shows the worst drop of the points in it; the bar on the right runs from no drop at
# the bottom to the worst drop at the top.
def drop_map(path, x, y, drop, die, worst):
    columns = numpy.clip((x / die * PIXELS).astype(int), 0, PIXELS - 1)
    rows = numpy.clip(((1.0 - y / die) * PIXELS).astype(int), 0, PIXELS - 1)
    grid = numpy.full((PIXELS, PIXELS), -1.0)
    numpy.maximum.at(grid, (rows, columns), drop)
    image = numpy.full((PIXELS, PIXELS + BAR + 8, 3), 255, dtype=numpy.uint8)
    covered = grid >= 0
    image[:, :PIXELS][covered] = colours(grid[covered] / worst)
    image[:, :PIXELS][~covered] = (235, 235, 235)
    bar = numpy.linspace(1.0, 0.0, PIXELS)[:, None].repeat(BAR, axis=1)
    image[:, PIXELS + 8:] = colours(bar)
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
            drop_map(picture, x, y, drop, args.die, worst)
            lines.append(f"{name:<12} {rail:<4} {worst * 1000:8.2f} {worst / NOMINAL * 100:6.3f}%  "
                         f"({x[index]:.2f}, {y[index]:.2f})  {names[index]}")
            lines.append(f"{'':<17} {len(drop)} points, map {os.path.basename(picture)} "
                         f"(blue no drop, red {worst * 1000:.2f} mV)")
    with open(os.path.join(args.out, "ir.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"ir_report: {len(args.load)} loads, {os.path.join(args.out, 'ir.txt')}")


if __name__ == "__main__":
    main()
