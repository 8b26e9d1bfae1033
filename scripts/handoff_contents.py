#!/usr/bin/env python3
# Hand-off contents list

import argparse
import hashlib
import pathlib
import sys

CONTENTS = [
    ("{design}.gds", "layout of the final database. In the top's, the tile's layout is merged and each SRAM "
                     "is an empty cell, because the kit has no SRAM layout"),
    ("{design}.lef", "abstract of the final database, pins and obstructions by layer"),
    ("{design}_slow.lib", "timing model at SS, 0.63 V, 100 C"),
    ("{design}_typical.lib", "timing model at TT, 0.70 V, 25 C"),
    ("{design}_fast.lib", "timing model at FF, 0.77 V, 0 C"),
    ("{design}.v", "netlist of the final database, without fill, tap and other physical cells"),
    ("{design}.spef", "parasitics of the final database. The platform has one extraction rule set "
                      "(rcx_patterns.rules, one process corner), so this one SPEF serves SS, TT and FF alike"),
    ("{design}_func.sdc", "functional mode, flat, read after the clock tree with the SPEF. Every port delay "
                          "names its reference pin"),
    ("{design}_shift.sdc", "scan shift mode, flat, read after the clock tree with the SPEF. Every port delay "
                           "names its reference pin"),
    ("{design}_pins.csv", "pin order along each edge, from the final database"),
    ("floorplan/{design}_floorplan.def", "floorplan stage (2_floorplan.odb) as DEF"),
    ("floorplan/sources.txt", "inputs of the floorplan stage, with the copied scripts beside it"),
]


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("folder")
    args = parser.parse_args()

    # Check the views
    folder = pathlib.Path(args.folder)
    missing = []
    rows = []
    for pattern, what in CONTENTS:
        name = pattern.format(design=args.design)
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        rows.append((name, path.stat().st_size, sha256(path), what))
        print(f"handoff_contents: {name}, {path.stat().st_size} bytes")
    if missing:
        sys.exit(f"handoff_contents: {args.design} hand-off lacks {', '.join(missing)}")

    # Write the list
    listing = folder / "contents.txt"
    with listing.open("w") as stream:
        stream.write(f"# Hand-off views of {args.design}, listed by scripts/handoff_contents.py. Do not edit.\n")
        stream.write("# File, bytes, SHA-256 and content. The copied floorplan scripts are listed in floorplan/sources.txt.\n")
        for name, size, digest, what in rows:
            stream.write(f"{name}  {size}  {digest}\n    {what}\n")
    print(f"handoff_contents: wrote {listing}")


if __name__ == "__main__":
    main()
