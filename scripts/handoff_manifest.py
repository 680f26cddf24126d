#!/usr/bin/env python3
"""Manifest of the hand-off folder: size and SHA-256 of each view, the commit, the run and the layout."""
import argparse
import hashlib
import os
import subprocess
import sys

VIEWS = [
    ("final.gds", "GDS with seal ring, bond pads and fill"),
    ("thrush_sdd.lef", "abstract LEF of the die"),
    ("thrush_sdd_slow.lib", "timing model, slow corner (1.08 V, 125 C), functional mode"),
    ("thrush_sdd_typ.lib", "timing model, typical corner (1.20 V, 25 C), functional mode"),
    ("thrush_sdd_fast.lib", "timing model, fast corner (1.32 V, -40 C), functional mode"),
    ("final.v", "routed netlist"),
    ("final.spef", "parasitics, nominal"),
    ("final_slow.spef", "parasitics, slow corner capacitance"),
    ("final_fast.spef", "parasitics, fast corner capacitance"),
    ("func.sdc", "constraints, functional mode"),
    ("shift.sdc", "constraints, scan shift"),
    ("capture.sdc", "constraints, scan capture"),
    ("mbist.sdc", "constraints, MBIST"),
    ("functional.sdc", "constraints, clocks and ports of func, capture and mbist"),
    ("common.sdc", "constraints, margins, board, TAP and status pins of every mode"),
    ("scan_shift.txt", "scan shift through every chain, routed netlist"),
    ("mbist.txt", "MBIST from the TAP, routed netlist"),
    ("timing.txt", "setup and hold per mode and corner, port budgets"),
    ("ir.txt", "static IR drop per rail of both loads"),
]


def fail(message):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True, help="the layout folder that the views come from")
    args = parser.parse_args()

    views = list(VIEWS)
    pictures = sorted(name for name in os.listdir(args.folder) if name.startswith("ir_") and name.endswith(".png"))
    if len(pictures) != 4:
        fail(f"{len(pictures)} IR maps in {args.folder}, 4 expected (two rails, two loads)")
    views += [(name, "IR drop map, " + name[3:-4].replace("_", " load, ") + " rail") for name in pictures]

    missing = [name for name, _ in views if not os.path.isfile(os.path.join(args.folder, name))]
    if missing:
        fail("missing " + " ".join(missing))

    # The layout is named by its final DEF and GDS, whose GDS must be the one handed off.
    layout_files = {}
    for name in ("final.def", "final.gds"):
        path = os.path.join(args.layout, name)
        if not os.path.isfile(path):
            fail(f"no {name} in the layout folder {args.layout}")
        layout_files[name] = sha256(path)
    if layout_files["final.gds"] != sha256(os.path.join(args.folder, "final.gds")):
        fail(f"final.gds of {args.folder} is not the layout's {os.path.join(args.layout, 'final.gds')}")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    clean = "clean" if not changes else f"not clean, {len(changes)} files changed or untracked"

    width = max(len(name) for name, _ in views)
    lines = [
        f"Hand-off of run {args.run}",
        "",
        f"run      {args.run}",
        f"commit   {commit} ({clean})",
        f"layout   {os.path.realpath(args.layout)}",
        f"def      {layout_files['final.def']}  final.def of the layout",
        f"gds      {layout_files['final.gds']}  final.gds of the layout",
        "",
        f"{'file':<{width}}  {'bytes':>11}  sha256{' ' * 60}  view",
    ]
    for name, description in views:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {sha256(path)}  {description}")
    for line in changes:
        lines.append(f"changed: {line}")

    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(views)} views, commit {commit[:7]} ({clean}), {args.folder}/MANIFEST.txt")


if __name__ == "__main__":
    main()
