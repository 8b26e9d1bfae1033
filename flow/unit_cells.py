#!/usr/bin/env python3
# Cells per unit

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
INSTANCE = re.compile(r"^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(")
ADDED = re.compile(r"^(TAP_|PHY_EDGE_|input\d|output\d|place\d|rebuffer\d|split\d|wire\d|clone\d|hold\d|max_length\d|max_cap\d|load_slew\d|fanout\d|clkbuf|clkload|cts_|delaybuf)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = {}
    current = None
    for line in open(path):
        found = MODULE.match(line)
        if found:
            current = modules.setdefault(plain(found.group(1)), [])
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        found = INSTANCE.match(line)
        if current is not None and found and found.group(1) not in ("input", "output", "wire", "inout", "reg", "assign"):
            current.append((plain(found.group(1)), plain(found.group(2))))
    return modules


def walk(modules, module, path, units, synthesized):
    synthesized[module.split("$")[0]] += sum(1 for master, _ in modules[module] if master not in modules)
    for master, name in modules[module]:
        if master in modules:
            full = f"{path}/{name}" if path else name
            units[full] = master.split("$")[0]
            walk(modules, master, full, units, synthesized)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--placed", help="instance list of the placed database")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: {args.top} is not in {args.netlist}")
    units = {}
    synthesized = collections.Counter()
    walk(modules, args.top, "", units, synthesized)
    print(f"unit_cells: {len(modules)} modules, {len(units)} unit instances", file=sys.stderr)

    placed = collections.Counter()
    if args.placed:
        for line in open(args.placed):
            name = line.split()[0].replace("\\", "")
            owner = args.top
            head = name.rsplit("/", 1)[0] if "/" in name else ""
            while head:
                if head in units:
                    owner = units[head]
                    break
                head = head.rsplit("/", 1)[0] if "/" in head else ""
            if owner == args.top and "/" not in name and ADDED.match(name):
                owner = "(flow)"
            placed[owner] += 1

    counts = collections.Counter(module for module in units.values())
    names = sorted(set(synthesized) | set(placed), key=lambda m: (m.startswith("("), m))
    print(f"{'unit':28} {'copies':>6} {'synthesized':>11}" + (f" {'placed':>8}" if args.placed else ""))
    for module in names:
        row = f"{module:28} {counts.get(module, 1 if module == args.top else 0):6} {synthesized.get(module, 0):11}"
        if args.placed:
            row += f" {placed.get(module, 0):8}"
        print(row)
    total = f"{'total':28} {'':6} {sum(synthesized.values()):11}"
    if args.placed:
        total += f" {sum(placed.values()):8}"
    print(total)


if __name__ == "__main__":
    main()
