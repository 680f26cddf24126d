#!/usr/bin/env python3
"""Copy of a sign-off configuration with another load or corner in its [power] table, printed to stdout."""
import argparse
import re
import tomllib

KEYS = ("mode", "workload", "from_ns", "to_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--name", required=True)
    parser.add_argument("--mode")
    parser.add_argument("--workload")
    parser.add_argument("--from-ns", dest="from_ns")
    parser.add_argument("--to-ns", dest="to_ns")
    parser.add_argument("--corner", help="corner of the power and IR analysis; default: the configuration's")
    args = parser.parse_args()

    new_load = any(getattr(args, key) is not None for key in KEYS)
    if new_load and (args.mode is None or args.workload is None):
        parser.error("a new load needs --mode and --workload")
    if not new_load and args.corner is None:
        parser.error("give a load (--mode and --workload), a --corner, or both")

    text = open(args.config).read()
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    if "power" not in config:
        raise SystemExit(f"power_load: {args.config} has no [power] table")
    corners = [corner.get("name") for corner in config.get("corner", [])]
    if args.corner is not None and args.corner not in corners:
        raise SystemExit(f"power_load: {args.config} has no corner {args.corner} (it has {', '.join(corners)})")

    head, power = re.split(r"^\[power\]\n", text, maxsplit=1, flags=re.M)
    body, rest = re.split(r"^(?=\[)", power, maxsplit=1, flags=re.M) if re.search(r"^\[", power, re.M) else (power, "")
    replaced = (KEYS if new_load else ()) + (("corner",) if args.corner is not None else ())
    kept = [line for line in body.splitlines() if line.split("=")[0].strip() not in replaced]

    load = []
    for key in KEYS if new_load else ():
        value = getattr(args, key)
        if value is not None:
            load.append(f'{key} = {int(value) if value.isdigit() else repr(value).replace(chr(39), chr(34))}')
    if args.corner is not None:
        load.append(f'corner = "{args.corner}"')

    top, tables = re.split(r"^(?=\[)", head, maxsplit=1, flags=re.M)
    head = re.sub(r"^name = .*\n", "", top, flags=re.M) + tables
    print(f'name = "{args.name}"')
    print(head + "[power]\n" + "\n".join(load + kept) + "\n" + rest, end="")


if __name__ == "__main__":
    main()
