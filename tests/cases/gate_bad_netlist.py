#!/usr/bin/env python3
"""Tile netlist with one gate changed, for check-gate-bad"""

import re
import sys
from pathlib import Path

PORT = "out_data[0]"


def say(message):
    print(f"gate-bad-netlist: {message}", flush=True)


def main(netlist, output):
    text = Path(netlist).read_text()

    # Find the buffer that drives the port
    statement = re.compile(r"^\s*(BUF\w*?)_ASAP7_75t_(\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*?)\.Y\(" + re.escape(PORT)
                           + r"\)\)\s*;", re.MULTILINE | re.DOTALL)
    found = statement.search(text)
    if found is None:
        sys.exit(f"gate-bad-netlist: no buffer drives {PORT} in {netlist}")
    cell = f"{found.group(1)}_ASAP7_75t_{found.group(2)}"
    name = found.group(3).strip()

    # Put an inverter of the same threshold voltage in its place
    inverter = f"INVx2_ASAP7_75t_{found.group(2)}"
    text = text[:found.start(1)] + inverter + text[found.end(2):]

    # Write the changed netlist
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)
    say(f"replaced {cell} {name}, which drives {PORT}, by {inverter} in {output}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gate_bad_netlist.py NETLIST OUTPUT")
    main(sys.argv[1], sys.argv[2])
