#!/usr/bin/env python3
"""A metal-only change's GDS against its base, layer by layer on the flattened layouts."""
import argparse
import collections
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CHANGEABLE = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
CHANGEABLE_TEXT = "Metal1 to Metal4 and Via1 to Via3"

started = time.time()
layouts = {}


def say(text):
    print(f"compare_gds: {text}", flush=True)


def give_up(text):
    say(text)
    say("FAIL (no comparison)")
    sys.exit(1)


def kit_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        give_up(f"no layer table {path}: PDK_ROOT must name the kit")
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name, spec = node.findtext("name"), node.findtext("source")
        if name and spec and "/" in spec:
            layer, datatype = spec.split("@")[0].split("/")
            names.setdefault((int(layer), int(datatype)), name)
    return names


def load(role, path):
    if not os.path.isfile(path):
        give_up(f"{role}: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"{role}: cannot read {path}: {str(error).splitlines()[0]}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if len(tops) != 1:
        give_up(f"{role}: {path} has {len(tops)} top cells ({' '.join(tops)}), one expected")
    return layout


# Layers whose flat shapes may differ
# The top cells are compared cell by cell. A layer on which no cell's own shapes differ, and under
# no instance that is found in one file only, flattens to the same shapes in both, so it needs no
# flat comparison. Any other difference marks every layer under the cell where it is found.
def suspect_layers(keys):
    new, base = layouts["new"], layouts["base"]
    state = {"cells": None, "layer": None}
    marked = set()

    def under(cells):
        found = set()
        for layout, cell in zip((new, base), cells or (None, None)):
            if cell is None:
                continue
            for key in keys:
                layer = layout.find_layer(*key)
                if layer is not None and not cell.bbox(layer).empty():
                    found.add(key)
        return found

    def begin_cell(cell_new, cell_base):
        state["cells"] = (cell_new, cell_base)

    def begin_layer(info, layer_new, layer_base):
        state["layer"] = (info.layer, info.datatype)

    def end_layer():
        state["layer"] = None

    def differs(*arguments):
        if state["layer"] is not None:
            marked.add(state["layer"])
        else:
            marked.update(under(state["cells"]))

    # Cells are paired by their place in the tree, so a renamed cell is still compared. Names
    # and the brackets around a list of differences say nothing of the shapes.
    diff = db.LayoutDiff()
    quiet = {"on_begin_cell", "on_end_cell", "on_begin_layer", "on_end_layer", "on_cell_name_differs"}
    for event in dir(diff):
        if event.startswith("on_") and event not in quiet and not event.startswith(("on_begin_", "on_end_")):
            setattr(diff, event, differs)
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_end_layer = end_layer
    diff.on_instance_in_a_only = lambda array, properties: marked.update(under((new.cell(array.cell_index), None)))
    diff.on_instance_in_b_only = lambda array, properties: marked.update(under((None, base.cell(array.cell_index))))
    same = diff.compare(new.top_cell(), base.top_cell(), db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
    if not same and not marked:
        return set(keys)
    return marked


# Flat shape and text counts of every layer, from each cell's own shapes and its number of
# placements
def flat_counts(layout, keys):
    placements = collections.Counter({layout.top_cell().cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        count = placements[cell_index]
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] += count * instance.size()
    shapes, texts = collections.Counter(), collections.Counter()
    for key in keys:
        layer = layout.find_layer(*key)
        if layer is None:
            continue
        for cell_index, count in placements.items():
            own = layout.cell(cell_index).shapes(layer)
            if own.is_empty():
                continue
            labels = sum(1 for _ in own.each(db.Shapes.STexts))
            shapes[key] += count * (own.size() - labels)
            texts[key] += count * labels
    return shapes, texts


# Shapes of one layer, flattened: polygons as they are (boxes and paths as polygons), and texts by
# string and place. Polygons count as the same only when their points are the same.
def flat(layout, key):
    layer = layout.find_layer(*key)
    if layer is None:
        return db.Region(), collections.Counter()
    top = layout.top_cell()
    region = db.Region(layout.begin_shapes(top, layer))
    region.merged_semantics = False
    texts = collections.Counter()
    for text in db.Texts(layout.begin_shapes(top, layer)).each():
        texts[(text.string, text.trans.disp.x, text.trans.disp.y)] += 1
    return region, texts


# The changed area is the XOR of the two layers. Where the layouts differ, the XOR lies within the
# shapes found in one only, so only base shapes that touch those are taken into the booleans.
def compare(key):
    layer_started = time.time()
    new, new_texts = flat(layouts["new"], key)
    base, base_texts = flat(layouts["base"], key)
    added = new.not_in(base)
    removed = base.not_in(new)
    area = 0
    if not added.is_empty():
        area += (added - base.interacting(added)).area()
    if not removed.is_empty():
        area += (removed - new.interacting(removed)).area()
    dbu = layouts["new"].dbu
    return {
        "key": key,
        "new": new.count(),
        "base": base.count(),
        "added": added.count(),
        "removed": removed.count(),
        "texts_added": sum((new_texts - base_texts).values()),
        "texts_removed": sum((base_texts - new_texts).values()),
        "texts": sum(new_texts.values()),
        "area": area * dbu * dbu,
        "seconds": time.time() - layer_started,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="GDS of the metal-only change")
    parser.add_argument("base", help="GDS of the release it changes")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once")
    parser.add_argument("--flat", action="store_true", help="flatten every layer, the same ones too")
    args = parser.parse_args()

    names = kit_layer_names()
    changeable = {key[0] for key, name in names.items() if name.split(".")[0] in CHANGEABLE}
    if len(changeable) != len(CHANGEABLE):
        give_up(f"the kit's layer table names {len(changeable)} of the {len(CHANGEABLE)} changeable layers")

    layouts["new"] = load("new", args.new)
    layouts["base"] = load("base", args.base)
    say(f"new  {args.new}, top cell {layouts['new'].top_cell().name}")
    say(f"base {args.base}, top cell {layouts['base'].top_cell().name}")
    say(f"read in {time.time() - started:.0f} s")
    problems = []
    if layouts["new"].top_cell().name != layouts["base"].top_cell().name:
        problems.append(f"top cell {layouts['new'].top_cell().name} against {layouts['base'].top_cell().name}")
    if abs(layouts["new"].dbu - layouts["base"].dbu) > 1e-12:
        give_up(f"database units {layouts['new'].dbu} against {layouts['base'].dbu}")

    found = {}
    for role, layout in layouts.items():
        found[role] = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            found[role].add((info.layer, info.datatype))
    keys = found["new"] | found["base"]
    if args.flat:
        flat = set(keys)
    else:
        flat = suspect_layers(keys) | (found["new"] ^ found["base"])
        say(f"cells compared in {time.time() - started:.0f} s, {len(flat)} of {len(keys)} layers to flatten")

    # Worker processes share the layouts read here, so each layer is read once.
    with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
        results = pool.map(compare, sorted(flat), chunksize=1)
    if keys - flat:
        counts = {role: flat_counts(layout, keys - flat) for role, layout in layouts.items()}
        for key in keys - flat:
            results.append({"key": key, "new": counts["new"][0][key], "base": counts["base"][0][key],
                            "added": 0, "removed": 0, "texts_added": 0, "texts_removed": 0,
                            "texts": counts["new"][1][key], "area": 0.0, "seconds": 0.0, "cells": True})
    results.sort(key=lambda result: result["key"])

    width = max([len(name) for name in names.values()] + [12])
    say(f"{'layer':<8} {'name':<{width}} {'new shapes':>11} {'base shapes':>11} {'XOR um2':>12} "
        f"{'added':>8} {'removed':>8}  result")
    changed, held = [], []
    for result in results:
        key = result["key"]
        name = names.get(key, "")
        label = f"{name} ({key[0]}/{key[1]})" if name else f"{key[0]}/{key[1]}"
        differs = result["added"] or result["removed"] or result["texts_added"] or result["texts_removed"]
        if not differs:
            verdict = "same by cells" if result.get("cells") else "same"
        elif key[0] in changeable:
            verdict = "changed"
            changed.append(label)
        else:
            verdict = "CHANGED, held layer"
            held.append(label)
        texts = ""
        if result["texts"] or result["texts_added"] or result["texts_removed"]:
            texts = f", texts {result['texts']} (+{result['texts_added']} -{result['texts_removed']})"
        say(f"{key[0]:>3}/{key[1]:<4} {name:<{width}} {result['new']:>11} {result['base']:>11} "
            f"{result['area']:>12.3f} {result['added']:>8} {result['removed']:>8}  {verdict}{texts}")
    slowest = max(results, key=lambda result: result["seconds"])
    timing = f"{len(results)} layers, {len(flat)} of them flattened, in {time.time() - started:.0f} s"
    if flat:
        timing += (f" with {args.threads} processes, slowest {slowest['key'][0]}/{slowest['key'][1]}"
                   f" in {slowest['seconds']:.0f} s")
    say(timing)

    if held:
        problems.append("held layers changed: " + ", ".join(held))
    if problems:
        say("FAIL (" + "; ".join(problems) + ")")
        sys.exit(1)
    if changed:
        say(f"PASS ({len(changed)} of {len(results)} layers changed, all in {CHANGEABLE_TEXT}: {', '.join(changed)})")
    else:
        say(f"PASS ({len(results)} layers, none changed)")


if __name__ == "__main__":
    main()
