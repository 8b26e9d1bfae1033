#!/usr/bin/env python3
# Utilization of a placed level

import argparse
import os
import pathlib
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGETS = {"cpr_tile": 58.0, "cpr_top": 52.0}
TILE = "cpr_tile"


def default_odb(block, stage="3_place"):
    return ROOT / "build" / block / "results" / "asap7" / block / "base" / f"{stage}.odb"


def load(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"utilization: {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def area_um2(block, rect):
    scale = block.getDbUnitsPerMicron()
    return rect.dx() * rect.dy() / scale / scale


def measure(block):
    """Return the planned figures for a placed tile or top."""

    # Sum the areas by kind
    scale = block.getDbUnitsPerMicron()
    cells = macros = tiles = 0.0
    counts = {"cells": 0, "srams": 0, "tiles": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.getName() == TILE:
            tiles += area
            counts["tiles"] += 1
        elif master.isBlock():
            macros += area
            counts["srams"] += 1
        elif not master.isFiller():
            cells += area
            counts["cells"] += 1

    # Apply the rule of the level
    die = area_um2(block, block.getDieArea())
    core = area_um2(block, block.getCoreArea())
    name = block.getName()
    if name == TILE:
        used, free = cells, core
        rule = "cells over core"
    else:
        used, free = cells + macros, die - tiles
        rule = "(top cells + SRAMs) over (die - tiles)"
    return {
        "block": name,
        "rule": rule,
        "cell_area_um2": cells,
        "sram_area_um2": macros,
        "tile_area_um2": tiles,
        "die_area_um2": die,
        "core_area_um2": core,
        "used_um2": used,
        "free_um2": free,
        "utilization_pct": 100.0 * used / free,
        "target_pct": TARGETS.get(name),
        **counts,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("--odb", help="database (default: the block's 6_final.odb)")
    parser.add_argument("--stage", default="6_final", help="stage of the default database")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="largest distance from the target, in points")
    args = parser.parse_args()

    # Measure the database
    path = args.odb or default_odb(args.block, args.stage)
    print(f"utilization: reading {path}")
    figures = measure(load(path))
    if figures["block"] != args.block:
        sys.exit(f"utilization: {path} holds {figures['block']}, not {args.block}")
    print(f"utilization: {figures['cells']} cells, {figures['cell_area_um2']:.1f} um2")
    if figures["srams"] or figures["tiles"]:
        print(f"utilization: {figures['srams']} SRAMs, {figures['sram_area_um2']:.1f} um2; "
              f"{figures['tiles']} tiles, {figures['tile_area_um2']:.1f} um2")
    print(f"utilization: die {figures['die_area_um2']:.1f} um2, core {figures['core_area_um2']:.1f} um2")
    print(f"utilization {args.block}: {figures['used_um2']:.1f} / {figures['free_um2']:.1f} um2 = "
          f"{figures['utilization_pct']:.1f}% ({figures['rule']}; plan {figures['target_pct']:.0f}%)")

    # Compare with the target
    distance = figures["utilization_pct"] - figures["target_pct"]
    if abs(distance) > args.tolerance:
        print(f"UTILIZATION FAIL {args.block}: {distance:+.1f} points from the plan, more than {args.tolerance}")
        sys.exit(1)
    print(f"UTILIZATION PASS {args.block}: {distance:+.1f} points from the plan")


if __name__ == "__main__":
    main()
