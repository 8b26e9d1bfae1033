#!/usr/bin/env python3
# Threshold-voltage mix of the final netlists

import argparse
import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TILE = "cpr_tile"
TOP = "cpr_top"
SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "specify", "initial", "always"}

CELL_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", re.S)


def default_netlist(block):
    return ROOT / "build" / block / "results" / "asap7" / block / "base" / "6_final.v"


def read_modules(path):
    """Return {module: Counter of instantiated cell or module names}."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(";")
        cells = collections.Counter()
        for statement in body[header_end + 1:].split(";"):
            found = INSTANCE.match(statement)
            if not found or found.group(1) in KEYWORDS:
                continue
            cells[found.group(1).lstrip("\\")] += 1
        modules[name] = cells
    return modules


def classify(cell):
    if cell.startswith(PHYSICAL_ONLY):
        return "physical"
    found = CELL_SUFFIX.search(cell)
    if found:
        return FLAVOURS.get(found.group(1), "unknown")
    if cell == TILE:
        return "tile"
    if cell.startswith("fakeram"):
        return "sram"
    return "unknown"


def count_level(modules, top, stop=()):
    """Count leaf cells below top by class, expanding the modules of the netlist except those in stop."""
    counts = collections.Counter()
    unknown = collections.Counter()

    def visit(name, factor, depth):
        if depth > 64:
            raise RuntimeError(f"module nesting deeper than 64 below {top}")
        for cell, number in modules[name].items():
            if cell in modules and cell not in stop:
                visit(cell, factor * number, depth + 1)
                continue
            kind = classify(cell)
            counts[kind] += factor * number
            if kind == "unknown":
                unknown[cell] += factor * number

    visit(top, 1, 0)
    return counts, unknown


def share(counts, flavour):
    cells = sum(counts[name] for name in FLAVOURS.values())
    return 100.0 * counts[flavour] / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count the cells of both levels by threshold flavour")
    parser.add_argument("--tile", type=pathlib.Path, default=default_netlist(TILE))
    parser.add_argument("--top", type=pathlib.Path, default=default_netlist(TOP))
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count the cells of each level
    failures = []
    levels = {}
    for block, path in ((TILE, args.tile), (TOP, args.top)):
        print(f"vt-mix: reading {block} from {path}", flush=True)
        if not path.is_file():
            failures.append(f"{block}: {path} does not exist")
            continue
        modules = read_modules(path)
        if block not in modules:
            failures.append(f"{block}: no module {block} in {path}")
            continue
        counts, unknown = count_level(modules, block, stop=(TILE,))
        for cell, number in sorted(unknown.items()):
            failures.append(f"{block}: {number} instances of {cell}, which is neither a kit cell, an SRAM nor a tile")
        levels[block] = counts

    # Add the tiles into the whole block
    if TILE in levels and TOP in levels:
        tiles = levels[TOP]["tile"]
        if tiles != 8:
            failures.append(f"{TOP}: {tiles} instances of {TILE}, expected 8")
        whole = collections.Counter()
        for name in ("SLVT", "LVT", "RVT", "physical", "sram"):
            whole[name] = levels[TOP][name] + tiles * levels[TILE][name]
        levels[f"block (top + {tiles} x tile)"] = whole

    # Print the table and judge the SLVT share
    if levels:
        print()
        print(f"{'level':<24} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7} {'LVT %':>7} {'RVT %':>7} {'SRAMs':>6} {'physical':>9}")
        for name, counts in levels.items():
            cells = sum(counts[flavour] for flavour in FLAVOURS.values())
            print(f"{name:<24} {cells:>8} {counts['SLVT']:>8} {counts['LVT']:>8} {counts['RVT']:>8} "
                  f"{share(counts, 'SLVT'):>7.2f} {share(counts, 'LVT'):>7.2f} {share(counts, 'RVT'):>7.2f} "
                  f"{counts['sram']:>6} {counts['physical']:>9}")
            if not cells:
                failures.append(f"{name}: no kit cells counted")
            elif share(counts, "SLVT") > args.limit:
                failures.append(f"{name}: SLVT is {share(counts, 'SLVT'):.2f}% of cells, above {args.limit:g}%")
        print()
        print("Physical-only cells (taps, fill, decaps) and SRAMs are left out of the cell counts.")

    # Report the verdict
    for failure in failures:
        print(f"vt-mix: FAIL {failure}")
    print("VT MIX FAIL" if failures else "VT MIX PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
