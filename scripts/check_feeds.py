#!/usr/bin/env python3
"""Compare the sign-off configuration's power.sources with the feed points that the floorplan log prints."""
import re
import sys
import tomllib

NETS = ("VDD", "VSS", "IOVDD", "IOVSS")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_feeds.py FLOORPLAN.log CONFIG.toml")
    log_path, config_path = sys.argv[1:]

    printed = {}
    for net, layer, x, y, pad in re.findall(r"^power: feed (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                            open(log_path).read(), re.M):
        printed.setdefault(net, set()).add((layer, round(float(x), 3), round(float(y), 3)))

    with open(config_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    named = {net: {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points}
             for net, points in sources.items()}

    misses = 0
    for net in NETS:
        have = printed.get(net, set())
        want = named.get(net, set())
        if not have:
            print(f"check_feeds: {net}: no feed point in {log_path}")
            misses += 1
        if not want:
            print(f"check_feeds: {net}: no power.sources in {config_path}")
            misses += 1
        for point in sorted(have - want):
            print(f"check_feeds: {net}: {point} printed by the floorplan, not in power.sources")
            misses += 1
        for point in sorted(want - have):
            print(f"check_feeds: {net}: {point} in power.sources, not printed by the floorplan")
            misses += 1
        if have and have == want:
            print(f"check_feeds: {net}: {len(have)} feed points agree")
    for net in sorted(set(named) - set(NETS)):
        print(f"check_feeds: power.sources names {net}, which is no supply of the chip")
        misses += 1

    if misses:
        print(f"check_feeds: {misses} misses")
        sys.exit(1)
    print("check_feeds: pass")


if __name__ == "__main__":
    main()
