#!/usr/bin/env python3
"""Hold cells to take off the output port paths that miss setup at the slow corner.

Reads the paths that flow/port_slack.tcl writes at the slow and the fast corner, each judged with
that corner alone. For every port whose setup slack is under the aim, hold cells of its path are
taken off, the shortest first, until the slow slack reaches the aim, as long as the fast hold slack
keeps its own aim. A port that stays short of the aim is reported; the repair that follows in
flow/eco.tcl takes it from there.

The aims are read in the flow's own extraction, which reads these ports 0.02 to 0.06 ns worse than
the sign-off's at both corners (run 018), so they keep that much in hand besides.
"""
import argparse
import sys


def read_paths(path, corner):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[0] != corner:
                sys.exit(f"port_hold_trade: FAIL: {path}:{number}: not a {corner} path line")
            cells = {}
            order = []
            for field in fields[3:]:
                name, master, delay = field.rsplit(":", 2)
                cells[name] = (master, float(delay))
                order.append(name)
            ports[fields[1]] = (float(fields[2]), cells, order)
    if not ports:
        sys.exit(f"port_hold_trade: FAIL: {path} has no paths")
    return ports


def hold_cell(name, master):
    return name.startswith("hold") and master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="paths at the slow corner")
    parser.add_argument("--fast", required=True, help="paths at the fast corner")
    parser.add_argument("--setup-aim", type=float, default=0.03)
    parser.add_argument("--hold-aim", type=float, default=0.06)
    parser.add_argument("-o", "--output", required=True, help="cells to take off, one a line")
    args = parser.parse_args()

    slow = read_paths(args.slow, "slow")
    fast = read_paths(args.fast, "fast")
    if set(slow) != set(fast):
        sys.exit("port_hold_trade: FAIL: the two corners name different ports")

    removed = []
    for port in sorted(slow):
        setup, slow_cells, order = slow[port]
        hold, fast_cells, _ = fast[port]
        if setup >= args.setup_aim:
            continue
        candidates = [name for name in order if hold_cell(name, slow_cells[name][0]) and name in fast_cells]
        candidates.sort(key=lambda name: slow_cells[name][1])
        taken = []
        for name in candidates:
            if setup >= args.setup_aim:
                break
            if hold - fast_cells[name][1] < args.hold_aim:
                continue
            setup += slow_cells[name][1]
            hold -= fast_cells[name][1]
            taken.append(name)
        state = "reaches" if setup >= args.setup_aim else "stays short of"
        print(f"port_hold_trade: {port}: setup {slow[port][0]:+.3f} -> {setup:+.3f} ns (slow), "
              f"hold {fast[port][0]:+.3f} -> {hold:+.3f} ns (fast), {len(taken)} hold cells off, {state} the aim")
        removed += taken

    with open(args.output, "w") as handle:
        for name in removed:
            handle.write(name + "\n")
    print(f"port_hold_trade: {len(removed)} hold cells to take off")


if __name__ == "__main__":
    main()
