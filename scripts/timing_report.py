#!/usr/bin/env python3
"""Hand-off timing report: worst paths per mode and corner, and the slack left at each port group."""
import argparse
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PORT_GROUPS = [
    ("input port", ["in_data[*]", "in_valid"]),
    ("in_ready", ["in_ready"]),
    ("output port", ["out_data[*]", "out_valid", "out_last"]),
    ("status", ["stat_*"]),
    ("TAP inputs", ["tdi", "tms"]),
    ("tdo", ["tdo"]),
    ("resets, out_ready", ["rst_n", "trst_n", "out_ready"]),
]
PORTS = {"clk", "rst_n", "in_clk", "in_valid", "in_ready", "out_clk", "out_valid", "out_last", "out_ready",
         "stat_busy", "stat_fetch", "stat_error", "stat_full", "tck", "tms", "tdi", "tdo", "trst_n",
         "test_mode", "scan_en"}
PORTS |= {f"in_data[{bit}]" for bit in range(8)} | {f"out_data[{bit}]" for bit in range(16)}


def matches(port, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) is not None


def fail(message):
    print(f"timing_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    paths = []
    current = {}
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1]}
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif re.search(r"\sslack \((MET|VIOLATED)\)", line):
                current["slack"] = float(line.split()[0])
                if set(current) != {"start", "end", "group", "slack"}:
                    fail(f"{path}: a path without start, end or group before line '{line.strip()}'")
                paths.append(current)
                current = {}
    if not paths:
        fail(f"{path}: no paths")
    return paths


# The per-endpoint table of the same run holds every port's worst path; the text reports only the
# worst few of each group.
def read_port_slacks(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    slacks = {}
    with open(path) as table:
        for line in table:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                fail(f"{path}: short slack line '{line.strip()}'")
            limit, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            for port in (endpoint, startpoint):
                if port in PORTS:
                    key = (port, limit)
                    if key not in slacks or slack < slacks[key][0]:
                        slacks[key] = (slack, check, startpoint, endpoint)
    if not slacks:
        fail(f"{path}: no port slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the top")
    parser.add_argument("--run", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = [f"Timing of run {args.run} by mode and corner, from the sign-off's reports in {args.signoff}/timing",
             "slacks in ns; setup includes recovery, hold includes removal",
             "Port slacks come from the per-endpoint table, which keeps the worst path of each endpoint:",
             "'none listed' means no endpoint's worst path starts or ends at those ports (tdi and tms at",
             "hold, and the resets and out_ready, whose hold checks the constraints drop).", ""]
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(args.signoff, "timing", mode, corner)
            setup = read_paths(os.path.join(folder, "setup.rpt"))
            hold = read_paths(os.path.join(folder, "hold.rpt"))
            ports = read_port_slacks(os.path.join(folder, "sta.tsv"))
            worst_setup = min(setup, key=lambda path: path["slack"])
            worst_hold = min(hold, key=lambda path: path["slack"])
            summary.append((mode, corner, worst_setup["slack"], worst_hold["slack"]))

            lines.append(f"== {mode} {corner}")
            for title, paths in (("setup", setup), ("hold", hold)):
                lines.append(f"{title}, worst path of each group:")
                groups = {}
                for path in paths:
                    if path["group"] not in groups or path["slack"] < groups[path["group"]]["slack"]:
                        groups[path["group"]] = path
                for group, path in sorted(groups.items(), key=lambda item: item[1]["slack"]):
                    lines.append(f"  {group:<14} {path['slack']:9.3f}  {path['start']} -> {path['end']}")
            lines.append("ports, worst slack against their budgets:")
            for group, patterns in PORT_GROUPS:
                members = sorted(port for port in PORTS if any(matches(port, p) for p in patterns))
                for limit, title in (("max", "setup"), ("min", "hold")):
                    found = [ports[(port, limit)] for port in members if (port, limit) in ports]
                    if not found:
                        lines.append(f"  {group:<18} {title:<5}  none listed")
                        continue
                    slack, check, start, end = min(found)
                    lines.append(f"  {group:<18} {title:<5} {slack:9.3f}  {check}, {start} -> {end}")
            lines.append("")

    table = ["mode     corner             worst setup  worst hold"]
    for mode, corner, setup, hold in summary:
        table.append(f"{mode:<8} {corner:<18} {setup:11.3f} {hold:11.3f}")
    lines[6:6] = table + [""]

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"timing_report: {len(summary)} modes and corners, {args.output}")


if __name__ == "__main__":
    main()
