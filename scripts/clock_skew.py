#!/usr/bin/env python3
# Core clock skew across the hierarchy

import argparse
import concurrent.futures
import math
import pathlib
import re
import signal
import sys

import flat_timing

SKEW_LIMIT_PS = 100.0
DEFAULT_OUT = flat_timing.ROOT / "build" / "h_sta" / "skew"
SRAMS = 8


def read_arrivals(path):
    """{pin: (late, early)} in ps, and the lines that could not be read."""
    arrivals = {}
    unread = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            late, early = float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            unread.append(line)
            continue
        if len(fields) != 3 or not (math.isfinite(late) and math.isfinite(early)) or abs(late) > 1e6 or abs(early) > 1e6:
            unread.append(line)
            continue
        arrivals[fields[0]] = (late, early)
    return arrivals, unread


def kind(pin):
    tile = re.match(r"u_tile(\d+)/", pin)
    if tile:
        return f"u_tile{tile.group(1)}"
    if pin.endswith("/clk"):
        return "SRAMs"
    return "top registers"


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="Clock arrival spread over every core register of cpr_top and its tiles")
    flat_timing.add_input_arguments(parser)
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_OUT)
    parser.add_argument("--limit", type=float, default=SKEW_LIMIT_PS, help="largest spread in ps")
    args = parser.parse_args()

    # Check the inputs
    problems, omitted = flat_timing.check_inputs(args)
    for problem in problems:
        print(f"clock-skew: FAIL {problem}")
    if problems:
        print("CLOCK SKEW FAIL")
        return 1
    for name in omitted:
        print(f"clock-skew: running without the {name}, so the figures are estimates")

    # Run one sta session per corner
    signal.signal(signal.SIGTERM, flat_timing.stop_sessions)
    threads = max(1, args.threads // len(args.corners))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        runs = {corner: pool.submit(flat_timing.run_sta, "skew", corner, args, args.out / corner, threads)
                for corner in args.corners}
        results = {corner: run.result() for corner, run in runs.items()}

    # Print arrivals by register group
    failures = []
    print()
    print(f"{'corner':<7} {'registers':<14} {'pins':>6} {'late min':>9} {'late max':>9} {'early min':>9} {'early max':>9}")
    judged = {}
    for corner, (code, log) in results.items():
        failures += [f"{corner}: {problem}" for problem in flat_timing.session_problems(code, log)]
        path = args.out / corner / "clock_arrivals.txt"
        if not path.is_file():
            failures.append(f"{corner}: no clock arrivals written")
            continue
        arrivals, unread = read_arrivals(path)
        if unread:
            failures.append(f"{corner}: {len(unread)} arrivals could not be read, first: {unread[0]}")
        if not arrivals:
            failures.append(f"{corner}: no register clock pins")
            continue
        groups = {}
        for pin, times in arrivals.items():
            groups.setdefault(kind(pin), []).append(times)
        expected = ["top registers", "SRAMs"] + [f"u_tile{index}" for index in range(flat_timing.TILES)]
        for name in expected:
            if name not in groups:
                failures.append(f"{corner}: no clock pins among the {name}")
        if len(groups.get("SRAMs", [])) != SRAMS:
            failures.append(f"{corner}: {len(groups.get('SRAMs', []))} SRAM clock pins, expected {SRAMS}")
        for name in sorted(groups, key=lambda text: (text.startswith("u_tile"), text)):
            late = [times[0] for times in groups[name]]
            early = [times[1] for times in groups[name]]
            print(f"{corner:<7} {name:<14} {len(late):>6} {min(late):>9.1f} {max(late):>9.1f} {min(early):>9.1f} {max(early):>9.1f}")
        late = [times[0] for times in arrivals.values()]
        early = [times[1] for times in arrivals.values()]
        latest = max(arrivals, key=lambda pin: arrivals[pin][0])
        earliest = min(arrivals, key=lambda pin: arrivals[pin][0])
        judged[corner] = (len(arrivals), spread(late), spread(early), earliest, latest)
        for check in ("setup", "hold"):
            report = args.out / corner / f"clock_skew_{check}.rpt"
            if report.is_file():
                text = report.read_text()
                worst = re.search(r"^Clock clk\n.*?^\s*(-?[\d.]+) (?:setup|hold) skew", text, re.M | re.S)
                if worst:
                    print(f"{corner:<7} worst {check} skew of clk between launching and capturing registers: "
                          f"{worst.group(1)} ps (report_clock_skew, not judged)")

    # Judge the spread
    print()
    print(f"{'corner':<7} {'pins':>7} {'late spread':>12} {'early spread':>13} {'limit':>6}  earliest (late) / latest (late)")
    for corner, (pins, late, early, earliest, latest) in judged.items():
        print(f"{corner:<7} {pins:>7} {late:>12.1f} {early:>13.1f} {args.limit:>6.0f}  {earliest} / {latest}")
        if max(late, early) > args.limit:
            failures.append(f"{corner}: clock arrivals spread over {max(late, early):.1f} ps, above {args.limit:g} ps")
    print()

    # Report the verdict
    for failure in failures:
        print(f"clock-skew: FAIL {failure}")
    if failures:
        print("CLOCK SKEW FAIL")
        return 1
    if omitted:
        print(f"CLOCK SKEW ESTIMATE: within {args.limit:g} ps, but run without the {' and '.join(omitted)}, which is no pass")
        return 2
    if set(args.corners) != set(flat_timing.CORNER_LIBS):
        print(f"CLOCK SKEW PARTIAL: within {args.limit:g} ps at {' and '.join(args.corners)} only, which is no pass")
        return 2
    if flat_timing.non_final(args):
        print(f"CLOCK SKEW PASS on non-final inputs (the {', '.join(flat_timing.non_final(args))} given)")
        return 0
    print("CLOCK SKEW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
