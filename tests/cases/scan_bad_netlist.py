#!/usr/bin/env python3
# Broken scan chains for check-scan-shift-bad

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_scan_shift as scan  # noqa: E402


def say(message):
    print(f"scan-bad-netlist: {message}", flush=True)


def connection(text, flop, pin):
    # Find the pin net in the flop instance
    match = re.search(rf"(?<=\s){re.escape(flop)}\s*\(", text)
    if match is None:
        sys.exit(f"scan-bad-netlist: no instance {flop} in the netlist")
    end = text.index(";", match.end())
    found = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, match.end(), end)
    if found is None:
        sys.exit(f"scan-bad-netlist: {flop} has no {pin} connection")
    return found


def trace(text, level, chains):
    # Model the cells of the level
    module = scan.Parser(scan.tokenize(text)).modules()[level]
    used = {instance.cell for instance in module.instances}
    groups, _ = scan.read_liberty(scan.liberty_files(), used)
    cells = {name: scan.classify(name, group) for name, group in groups.items() if name in used}
    for name in used - set(cells):
        cells[name] = scan.Cell(name, "physical")

    # Trace the chains
    design = scan.Design(module, cells, {})
    traced = [scan.trace(design, scan_in, clock, {}, "clk") for scan_in, clock in chains]
    for chain in traced:
        if chain.error or chain.length < 2:
            sys.exit(f"scan-bad-netlist: the good netlist's chain {chain.scan_in} is unusable: {chain.error}")
        say(f"{chain.scan_in}: {chain.length} flops in the good netlist")
    return traced


def main():
    parser = argparse.ArgumentParser(description="Copy a cpr_tile netlist with one scan link cut, two links "
                                                 "swapped, or one chain flop clocked from rst_n, or a cpr_top "
                                                 "netlist with one flop of the APB chain clocked from clk")
    parser.add_argument("mode", choices=("cut", "swap", "clock", "apb"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Move the middle flop of the top's APB chain onto clk
    if args.mode == "apb":
        chain = trace(text, "cpr_top", [("scan_in[18]", "apb_pclk")])[0]
        flop = chain.flops[chain.length // 2]
        pin = connection(text, flop, "CLK")
        text = text[:pin.start(1)] + "clk" + text[pin.end(1):]
        say(f"clocked {flop} (flop {chain.length // 2 + 1} of scan_in[18]) from clk")
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
        say(f"wrote {args.output}")
        return

    # Trace both chains of the good tile netlist
    chains = trace(text, scan.TILE, [("scan_in[0]", "clk"), ("scan_in[1]", "clk")])

    # Break chain 1 at its middle flop
    second = chains[1].flops[chains[1].length // 2]
    position = f"flop {chains[1].length // 2 + 1} of scan_in[1]"
    if args.mode == "cut":
        pin = connection(text, second, "SI")
        text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
        say(f"tied SI of {second} ({position}) to 0")
    elif args.mode == "clock":
        pin = connection(text, second, "CLK")
        text = text[:pin.start(1)] + "rst_n" + text[pin.end(1):]
        say(f"clocked {second} ({position}) from rst_n")
    else:
        first = chains[0].flops[chains[0].length // 2]
        pins = sorted([connection(text, first, "SI"), connection(text, second, "SI")], key=lambda item: item.start())
        early, late = pins
        text = (text[:early.start(1)] + late.group(1) + text[early.end(1):late.start(1)]
                + early.group(1) + text[late.end(1):])
        say(f"swapped the SI nets of {first} (scan_in[0]) and {second} ({position})")

    # Write the broken netlist
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
