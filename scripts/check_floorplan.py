#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import collections
import os
import pathlib
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import utilization  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLAN = {
    "cpr_tile": {"layers": ("M2", "M6"), "pin_layers": {"M3", "M5"}, "chains": {"clk": 2}},
    "cpr_top": {"layers": ("M2", "M7"), "pin_layers": {"M4", "M5", "M6", "M7"}, "chains": {"clk": 2, "apb_pclk": 1}},
}
TILE_CHANNEL_MAX = 12.0
SRAM_PIN_CHANNEL = (8.0, 12.0)
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PASS_THROUGH = {"u_pass_through/north_data": "north", "u_pass_through/soft_out_data": "south"}


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def __call__(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def config_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"^export\s+(\w+)\s*:?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_flop(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG")


def through_buffers(net, seen=None):
    """Sinks of a net, followed through buffers that the flow inserted."""
    sinks = []
    for iterm in net.getITerms():
        if iterm.isInputSignal() if hasattr(iterm, "isInputSignal") else iterm.getIoType() == "INPUT":
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUFx", "HB")) and iterm.getMTerm().getName() == "A":
                out = iterm.getInst().findITerm("Y").getNet()
                if out is not None:
                    sinks.extend(through_buffers(out))
                continue
            sinks.append(iterm)
    return sinks


def reaches_port(net, name, depth=0):
    """Whether a net reaches an output port, directly or through buffers."""
    if any(b.getName() == name for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getIoType() == "INPUT" and inst.getMaster().getName().startswith(("BUFx", "HB")) and depth < 16:
            out = inst.findITerm("Y").getNet()
            if out is not None and reaches_port(out, name, depth + 1):
                return True
    return False


def source_port(net, depth=0):
    """The port that drives a net, followed back through buffers and clock gates."""
    if net is None or depth > 64:
        return None
    bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
    if bterms:
        return bterms[0].getName()
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            pin = "CLK" if name.startswith("ICG") else "A"
            source = inst.findITerm(pin)
            if source is not None and name.startswith(("BUF", "ICG", "HB", "CKINV", "INV")):
                return source_port(source.getNet(), depth + 1)
            return f"{inst.getName()}/{iterm.getMTerm().getName()}"
    return None


def check_scan(block, plan, check):
    # Check scan flops and clock gates
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    scan = [inst for inst in flops if inst.getMaster().getName() == SCAN_FLOP]
    check(len(flops) > 0 and len(scan) == len(flops), f"scan: {len(scan)} of {len(flops)} registers are {SCAN_FLOP}")

    enable = block.findBTerm("scan_en").getNet()
    enabled = {iterm.getInst().getName() for iterm in through_buffers(enable) if iterm.getMTerm().getName() == "SE"}
    check(all(inst.getName() in enabled for inst in scan), f"scan: scan_en reaches SE of {len(enabled)} of {len(scan)} scan flops")

    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    tied = [g for g in gates if source_port(g.findITerm("SE").getNet()) == "scan_mode"]
    check(len(gates) > 0 and len(tied) == len(gates), f"scan: SE of {len(tied)} of {len(gates)} clock gates comes from scan_mode")

    # Follow each chain from its scan input
    on_chain = {}
    lengths = collections.defaultdict(list)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in") or bterm.getNet() is None:
            continue
        out_name = name.replace("scan_in", "scan_out")
        net = bterm.getNet()
        members = []
        while True:
            sinks = [i for i in through_buffers(net) if i.getMTerm().getName() == "SI"]
            if len(sinks) != 1:
                break
            inst = sinks[0].getInst()
            if inst.getName() in on_chain:
                break
            on_chain[inst.getName()] = name
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        if not members:
            continue
        reached = net is not None and reaches_port(net, out_name)
        clocks = {source_port(inst.findITerm("CLK").getNet()) for inst in members}
        check(reached, f"chain {name}: {len(members)} flops, ends at {out_name}")
        check(len(clocks) == 1, f"chain {name}: one clock ({', '.join(sorted(str(c) for c in clocks))})")
        lengths[next(iter(clocks))].append(len(members))

    # Check chain counts and balance
    for clock, count in plan["chains"].items():
        check(len(lengths.get(clock, [])) == count, f"scan: {count} chains on {clock} (found {len(lengths.get(clock, []))})")
        if lengths.get(clock):
            spread = max(lengths[clock]) - min(lengths[clock])
            check(spread <= 1 + max(lengths[clock]) // 50, f"scan: chains on {clock} balanced ({lengths[clock]})")
    check(len(on_chain) == len(scan), f"scan: {len(on_chain)} of {len(scan)} scan flops on a chain")


def pin_edge(block, bterm):
    die = box(block, block.getDieArea())
    pin = box(block, bterm.getBBox())
    if abs(pin[3] - die[3]) < 0.01:
        return "north"
    if abs(pin[1] - die[1]) < 0.01:
        return "south"
    if abs(pin[0] - die[0]) < 0.01:
        return "west"
    if abs(pin[2] - die[2]) < 0.01:
        return "east"
    return "inside"


def pin_layers(bterm):
    return {b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()}


def check_pins(block, plan, check, rules):
    bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    unplaced = [b.getName() for b in bterms if not b.getBPins()]
    check(not unplaced, f"pins: {len(bterms) - len(unplaced)} of {len(bterms)} placed")
    layers = collections.Counter(layer for b in bterms for layer in pin_layers(b))
    check(set(layers) <= plan["pin_layers"], f"pins: layers {dict(layers)} within {sorted(plan['pin_layers'])}")
    for pattern, edge, span in rules:
        group = [b for b in bterms if re.fullmatch(pattern, b.getName())]
        wrong = [b.getName() for b in group if pin_edge(block, b) != edge]
        outside = []
        if span:
            axis = 1 if edge in ("west", "east") else 0
            for b in group:
                pin = box(block, b.getBBox())
                if not (span[0] <= pin[axis] and pin[axis + 2] <= span[1]):
                    outside.append(b.getName())
        where = f" within {span[0]:.1f} to {span[1]:.1f} um" if span else ""
        check(group and not wrong and not outside,
              f"pins: {len(group)} {pattern} on the {edge} edge{where}"
              + (f" ({len(wrong) + len(outside)} not, e.g. {(wrong + outside)[0]})" if wrong or outside else ""))


def check_tile(block, plan, check):
    # Check cells against the core
    core = box(block, block.getCoreArea())
    outside = []
    for inst in block.getInsts():
        cell = box(block, inst.getBBox())
        if not (core[0] - 1e-3 <= cell[0] and cell[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= cell[1] and cell[3] <= core[3] + 1e-3):
            outside.append(inst.getName())
    check(not outside, f"keep-out: every cell inside the core ({len(outside)} outside)")

    # Check the 1:2 outline and pins
    die = box(block, block.getDieArea())
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    check(abs(ratio - 2.0) < 0.02, f"outline: {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, 1:{ratio:.3f}")
    check_pins(block, plan, check, [(r".*", "north", None)])


def check_top(block, plan, check):
    # Check tile placement and channels
    die = box(block, block.getDieArea())
    insts = {i.getName(): i for i in block.getInsts()}
    tiles = [insts.get(f"u_tile{t}") for t in range(8)]
    check(all(tiles), "macros: eight tiles u_tile0 to u_tile7")
    if not all(tiles):
        return
    boxes = [box(block, t.getBBox()) for t in tiles]
    for t, tile in enumerate(tiles):
        want = "MX" if t < 4 else "R0"
        check(tile.getOrient() == want and tile.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
              f"macros: u_tile{t} {tile.getOrient()} {tile.getPlacementStatus()} at ({boxes[t][0]:.2f}, {boxes[t][1]:.2f}), plan {want} fixed")
    for row in ((0, 1, 2, 3), (7, 6, 5, 4)):
        row = list(row)
        check(all(boxes[a][2] <= boxes[b][0] for a, b in zip(row, row[1:])), f"macros: tiles {row} west to east")
        gaps = [boxes[b][0] - boxes[a][2] for a, b in zip(row, row[1:])]
        check(max(gaps) <= TILE_CHANNEL_MAX, f"channels: tiles {row} gaps {[round(g, 2) for g in gaps]} um, at most {TILE_CHANNEL_MAX}")
    spine = (die[0], max(b[3] for b in boxes[4:]), die[2], min(b[1] for b in boxes[:4]))
    check(spine[3] > spine[1], f"spine: {spine[1]:.2f} to {spine[3]:.2f} um high between the rows")

    # Check the SRAM pairs
    srams = {n: i for n, i in insts.items() if i.getMaster().getName().startswith("fakeram")}
    check(len(srams) == 8, f"macros: {len(srams)} SRAMs")
    for pair in ("dl1_west", "dl2_west", "dl1_east", "dl2_east"):
        even, odd = srams.get(f"u_{pair}_even/u_macro"), srams.get(f"u_{pair}_odd/u_macro")
        if not even or not odd:
            check(False, f"macros: pair {pair} has both SRAMs")
            continue
        even_box, odd_box = box(block, even.getBBox()), box(block, odd.getBBox())
        channel = odd_box[0] - even_box[2]
        check(even.getOrient() == "MY" and odd.getOrient() == "R0" and abs(even_box[1] - odd_box[1]) < 1e-3,
              f"macros: pair {pair} even {even.getOrient()}, odd {odd.getOrient()}, facing, plan MY and R0")
        check(SRAM_PIN_CHANNEL[0] <= channel <= SRAM_PIN_CHANNEL[1], f"channels: pair {pair} pin channel {channel:.2f} um")
        check(all(spine[1] <= b[1] and b[3] <= spine[3] for b in (even_box, odd_box)), f"spine: pair {pair} inside the spine")

    # Check keep-outs over macros and channels
    macros = [box(block, i.getBBox()) for i in insts.values() if i.getMaster().getType() == "BLOCK"]
    channels = []
    for row in ((0, 1, 2, 3), (7, 6, 5, 4)):
        for a, b in zip(row, row[1:]):
            channels.append((boxes[a][2], boxes[a][1], boxes[b][0], boxes[a][3]))
    crowded = channel_cells = 0
    for inst in insts.values():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or master.isFiller():
            continue
        cell = box(block, inst.getBBox())
        if any(overlaps(cell, m) for m in macros):
            crowded += 1
        if any(overlaps(cell, c) for c in channels):
            channel_cells += 1
    check(crowded == 0, f"keep-out: {crowded} cells over a tile or SRAM")
    check(channel_cells == 0, f"keep-out: {channel_cells} cells in the channels between tiles")

    # Check the pass-through stages in the spine strips
    for prefix, strip in PASS_THROUGH.items():
        flops = [i for n, i in insts.items() if n.startswith(prefix) and is_flop(i.getMaster())]
        sram_rows = [box(block, s.getBBox()) for s in srams.values()]
        middle = (min(b[1] for b in sram_rows) + max(b[3] for b in sram_rows)) / 2 if sram_rows else (spine[1] + spine[3]) / 2
        inside = [i for i in flops if (box(block, i.getBBox())[1] >= middle) == (strip == "north")
                  and spine[1] <= box(block, i.getBBox())[1] <= spine[3]]
        check(flops and len(inside) == len(flops), f"spine: {len(inside)} of {len(flops)} {prefix} flops in the {strip} strip")

    # Check pin sides
    corner = (die[0], die[0] + 0.2 * (die[2] - die[0]))
    check_pins(block, plan, check, [
        (r"sym_in_.*", "west", (spine[1], spine[3])),
        (r"clk", "west", (spine[1], spine[3])),
        (r"sym_out_.*", "east", (spine[1], spine[3])),
        (r"soft_in_.*", "north", None),
        (r"soft_out_.*", "south", None),
        (r"(apb_.*|scan_.*|rst_n)", "south", corner),
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", choices=sorted(PLAN))
    parser.add_argument("--odb", help="placed database (default: the block's 3_place.odb)")
    parser.add_argument("--config", help="flow settings (default: flow/BLOCK/config.mk)")
    args = parser.parse_args()

    # Read the placed database
    plan = PLAN[args.block]
    check = Check()
    path = args.odb or utilization.default_odb(args.block)
    print(f"check_floorplan: reading {path}")
    block = utilization.load(path)
    check(block.getName() == args.block, f"design: {block.getName()}")

    # Check routing and power grid layers
    settings = config_settings(args.config or ROOT / "flow" / args.block / "config.mk")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check(layers == plan["layers"], f"layers: flow routes {layers[0]} to {layers[1]}, plan {plan['layers'][0]} to {plan['layers'][1]}")
    supply = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.getTechLayer() is not None:
                        supply[wire.getTechLayer().getName()] += 1
    top_supply = "M6" if args.block == "cpr_tile" else "M9"
    order = [f"M{n}" for n in range(1, 10)]
    check(supply and max(supply, key=order.index) == top_supply, f"layers: power grid on {sorted(supply, key=order.index)}, top {top_supply}")

    # Check utilization
    figures = utilization.measure(block)
    check(figures["utilization_pct"] <= figures["target_pct"],
          f"utilization: {figures['utilization_pct']:.1f}% ({figures['rule']}), plan at most {figures['target_pct']:.0f}%")

    # Check the level and its scan chains
    if args.block == "cpr_tile":
        check_tile(block, plan, check)
    else:
        check_top(block, plan, check)
    check_scan(block, plan, check)

    print(f"check_floorplan {args.block}: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
