#!/usr/bin/env python3
# Spine cuts, pin channels and pass-through stages of the routed top

import collections
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
ADJUSTMENT = 0.25


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spine_report.py ROUTED_ODB")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    um = lambda value: value / scale
    insts = list(block.getInsts())
    tiles = sorted((i for i in insts if i.getMaster().getName() == "cpr_tile"), key=lambda i: i.getName())
    srams = {i.getName(): i for i in insts if i.getMaster().getName().startswith("fakeram")}
    north = [t.getBBox() for t in tiles[:4]]
    south = [t.getBBox() for t in tiles[4:]]
    spine_bottom = max(b.yMax() for b in south)
    spine_top = min(b.yMin() for b in north)
    sram_bottom = min(s.getBBox().yMin() for s in srams.values())
    sram_top = max(s.getBBox().yMax() for s in srams.values())
    print(f"spine: {um(spine_bottom):.2f} to {um(spine_top):.2f} um, SRAM row {um(sram_bottom):.2f} to {um(sram_top):.2f} um")

    # Count nets whose route crosses each cut between tile columns
    cuts = [(a.xMax() + b.xMin()) // 2 for a, b in zip(north, north[1:])]
    cuts.insert(1, block.getDieArea().xMax() // 2 - scale * 10)
    guides = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            guides[net.getName()].append((guide.getLayer().getName(), guide.getBox()))
    print(f"routes: {len(guides)} nets with guides")
    for cut in cuts:
        nets = set()
        outside = set()
        layers = collections.Counter()
        for name, boxes in guides.items():
            crossed = set()
            for layer, box in boxes:
                if box.xMin() < cut <= box.xMax() and box.dx() > box.dy():
                    if box.yMax() > spine_bottom and box.yMin() < spine_top:
                        crossed.add(layer)
                    else:
                        outside.add(name)
            if crossed:
                nets.add(name)
                for layer in crossed:
                    layers[layer] += 1
        over_sram = any(s.getBBox().xMin() < cut < s.getBBox().xMax() for s in srams.values())
        height = um(spine_top - spine_bottom)
        tracks = {layer: height / pitch for layer, pitch in PITCH.items()}
        if over_sram:
            covered = um(sram_top - sram_bottom)
            tracks["M2"] -= covered / PITCH["M2"]
            tracks["M4"] -= covered / PITCH["M4"]
        usable = sum(tracks.values()) * (1 - ADJUSTMENT)
        per_layer = ", ".join(f"{layer} {layers[layer]}/{tracks[layer]:.0f}" for layer in sorted(tracks))
        print(f"cut x={um(cut):.2f} um{' (over an SRAM)' if over_sram else ''}: {len(nets)} nets in the spine, "
              f"{100 * len(nets) / usable:.0f}% of {usable:.0f} adjusted tracks; {per_layer}; "
              f"{len(outside - nets)} more cross it over the tiles")

    # Measure the cell density in each pair's pin channel
    for pair in ("dl1_west", "dl2_west", "dl1_east", "dl2_east"):
        even = srams[f"u_{pair}_even/u_macro"].getBBox()
        odd = srams[f"u_{pair}_odd/u_macro"].getBBox()
        x1, x2, y1, y2 = even.xMax(), odd.xMin(), even.yMin(), even.yMax()
        area = 0
        count = 0
        for inst in insts:
            master = inst.getMaster()
            if master.isBlock() or master.isFiller():
                continue
            box = inst.getBBox()
            if x1 <= box.xMin() and box.xMax() <= x2 and y1 <= box.yMin() and box.yMax() <= y2:
                area += master.getWidth() * master.getHeight()
                count += 1
        print(f"pin channel {pair}: {um(x2 - x1):.2f} um wide, {count} cells, {area / ((x2 - x1) * (y2 - y1)) * 100:.0f}% of its area")

    # Find the pass-through stages and the hold buffers
    for prefix, low, high in (("u_pass_through/north_data", sram_top, spine_top), ("u_pass_through/soft_out_data", spine_bottom, sram_bottom)):
        flops = [i for i in insts if i.getName().startswith(prefix) and i.getMaster().isSequential()]
        inside = [i for i in flops if low <= i.getBBox().yMin() and i.getBBox().yMax() <= high]
        print(f"pass-through {prefix}: {len(inside)} of {len(flops)} flops in their strip")
    holds = [i for i in insts if i.getName().startswith("hold")]
    print(f"hold buffers: {len(holds)}")


if __name__ == "__main__":
    main()
