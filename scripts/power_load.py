#!/usr/bin/env python3
"""Copy of a sign-off configuration with another load in its [power] table, printed to stdout."""
import argparse
import re
import tomllib

KEYS = ("mode", "workload", "from_ns", "to_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--name", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--from-ns", dest="from_ns")
    parser.add_argument("--to-ns", dest="to_ns")
    args = parser.parse_args()

    text = open(args.config).read()
    with open(args.config, "rb") as handle:
        if "power" not in tomllib.load(handle):
            raise SystemExit(f"power_load: {args.config} has no [power] table")

    head, power = re.split(r"^\[power\]\n", text, maxsplit=1, flags=re.M)
    body, rest = re.split(r"^(?=\[)", power, maxsplit=1, flags=re.M) if re.search(r"^\[", power, re.M) else (power, "")
    kept = [line for line in body.splitlines() if line.split("=")[0].strip() not in KEYS]

    load = []
    for key in KEYS:
        value = getattr(args, key)
        if value is not None:
            load.append(f'{key} = {int(value) if value.isdigit() else repr(value).replace(chr(39), chr(34))}')

    top, tables = re.split(r"^(?=\[)", head, maxsplit=1, flags=re.M)
    head = re.sub(r"^name = .*\n", "", top, flags=re.M) + tables
    print(f'name = "{args.name}"')
    print(head + "[power]\n" + "\n".join(load + kept) + "\n" + rest, end="")


if __name__ == "__main__":
    main()
