#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
CONFIG = ROOT / "signoff" / "cpr_top.toml"
SDC = ROOT / "constraints" / "cpr_top" / "func.sdc"
SRAM_LIB = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM" / "fakeram7_64x256.lib"
DEFAULT_OUT = ROOT / "build" / "h_sta" / "flat"

CORNER_LIBS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}
GROUPS = ("enable", "total", "seed", "loop", "into_tiles", "out_of_tiles")
TILES = 8

# Derate as sign-off does
# A macro that has only a typical view gets 10% instead of 5%.
DERATE = 0.05
MACRO_DERATE = 0.10

ENABLE_REGISTERS = r"^u_core_control[./](en|core_reset)(\$|_reg|\[|$)"
LOOP_REGISTERS = r"^u_unwrap[./]carried_(seed|valid)(\$|_reg|\[|$)"

SESSIONS = []

GROUP_LINE = re.compile(
    r"^FLAT group (\S+) check (\S+) endpoints (\d+) startpoints (\d+) foreign (\d+) unconstrained (\d+) "
    r"worst (\S+) expected (\d+) missing (\d+)$")


def final(block, suffix):
    return ROOT / "build" / block / "results" / "asap7" / block / "base" / f"6_final.{suffix}"


def kit_libraries(corner):
    """The platform's list for the corner, as the flow builds it for cpr_top."""
    variable = CORNER_LIBS[corner]
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow' / 'cpr_top' / 'config.mk'}",
               f"WORK_HOME={ROOT / 'build' / 'h_sta' / 'orfs'}", f"print-{variable}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False)
    for line in result.stdout.splitlines():
        if line.startswith(f"{variable}: "):
            files = line.split(": ", 1)[1].split()
            if files and all(pathlib.Path(name).is_file() for name in files):
                return files
    raise RuntimeError(f"could not read {variable} from the flow: {result.stderr.strip()[-300:]}")


def clock_uncertainty_ps(config=CONFIG):
    """(hold, setup) of clk in func mode from the sign-off configuration and its included limits."""
    entries = []
    pending = [config]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
        entries += data.get("timing", {}).get("clock", [])
    for entry in entries:
        if entry.get("name") in ("clk", "*") and "func" in entry.get("modes", ["func"]) and "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return hold * 1000.0, setup * 1000.0
    raise RuntimeError(f"no uncertainty for clk in func mode in {config} or its includes")


def add_input_arguments(parser):
    parser.add_argument("--tile-netlist", type=pathlib.Path, default=final("cpr_tile", "v"))
    parser.add_argument("--top-netlist", type=pathlib.Path, default=final("cpr_top", "v"))
    parser.add_argument("--tile-spef", default=str(final("cpr_tile", "spef")),
                        help="SPEF of the tile, read once for each copy; 'none' to run without")
    parser.add_argument("--top-spef", default=str(final("cpr_top", "spef")),
                        help="SPEF of the top; 'none' to run without")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_LIBS))
    parser.add_argument("--threads", type=int, default=3, help="threads over all sessions together")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")


def check_inputs(args):
    """Missing files, and the parasitics left out on purpose."""
    problems = []
    for path in (args.tile_netlist, args.top_netlist, SDC, SRAM_LIB):
        if not path.is_file():
            problems.append(f"{path} does not exist")
    omitted = []
    for name in ("tile_spef", "top_spef"):
        value = getattr(args, name)
        if value == "none":
            omitted.append(name.replace("_spef", " SPEF"))
        elif not pathlib.Path(value).is_file():
            problems.append(f"{value} does not exist")
    return problems, omitted


def stop_sessions(number, frame):
    """End the sta sessions of this run before leaving."""
    for process in SESSIONS:
        if process.poll() is None:
            process.kill()
    sys.exit(128 + number)


def non_final(args):
    """The inputs that are not the final netlists and parasitics of both levels."""
    given = {"tile netlist": (args.tile_netlist, final("cpr_tile", "v")),
             "top netlist": (args.top_netlist, final("cpr_top", "v")),
             "tile SPEF": (args.tile_spef, final("cpr_tile", "spef")),
             "top SPEF": (args.top_spef, final("cpr_top", "spef"))}
    return [name for name, (value, default) in given.items()
            if value == "none" or pathlib.Path(value).resolve() != default.resolve()]


def run_sta(task, corner, args, out, threads):
    """Run one sta session and return its exit code and log."""
    out.mkdir(parents=True, exist_ok=True)
    hold, setup = clock_uncertainty_ps()
    environment = dict(os.environ)
    environment.update({
        "FLAT_TASK": task,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(out),
        "FLAT_THREADS": str(threads),
        "FLAT_LIBS": " ".join(kit_libraries(corner)),
        "FLAT_SRAM_LIB": str(SRAM_LIB),
        "FLAT_TILE_NETLIST": str(args.tile_netlist),
        "FLAT_TOP_NETLIST": str(args.top_netlist),
        "FLAT_TILE_SPEF": "" if args.tile_spef == "none" else str(args.tile_spef),
        "FLAT_TOP_SPEF": "" if args.top_spef == "none" else str(args.top_spef),
        "FLAT_SDC": str(SDC.relative_to(ROOT)),
        "FLAT_DERATE": str(DERATE),
        "FLAT_MACRO_DERATE": str(MACRO_DERATE),
        "FLAT_SETUP_UNCERTAINTY": f"{setup:g}",
        "FLAT_HOLD_UNCERTAINTY": f"{hold:g}",
        "FLAT_ENABLE_REGISTERS": ENABLE_REGISTERS,
        "FLAT_LOOP_REGISTERS": LOOP_REGISTERS,
    })
    # Run a copy of the script, because sta reads it as it goes and an edit during a run would break the session.
    script = out / SCRIPT.name
    shutil.copyfile(SCRIPT, script)
    log_path = out / f"{task}.log"
    print(f"{task}: starting sta at the {corner} corner, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT, env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        SESSIONS.append(process)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(("flat-timing:", "Error")):
                    print(f"{task} {corner}: {line.rstrip()}", flush=True)
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
    return code, log_path.read_text()


def session_problems(code, log):
    """Faults that any session can show in its log."""
    problems = []
    if code != 0:
        problems.append(f"sta ended with {code}")
    for line in log.splitlines():
        if line.startswith("Error"):
            problems.append(line.strip())
        found = re.match(r"Warning \d+: .* module (\S+) not found", line)
        if found and not re.match(r"(TAPCELL|FILLER|DECAP)", found.group(1)):
            problems.append(f"unlinked module {found.group(1)}")
    link = re.search(r"^FLAT link unlinked (\d+) physical_only (\d+)$", log, re.M)
    if not link:
        problems.append("no link count in the log")
    elif int(link.group(1)):
        problems.append(f"{link.group(1)} instances have no cell")
    tiles = re.search(r"^FLAT tiles (\d+)$", log, re.M)
    if not tiles or int(tiles.group(1)) != TILES:
        problems.append(f"found {tiles.group(1) if tiles else 'no'} tile instances, expected {TILES}")
    return problems


def annotation_problems(log, omitted):
    """Drivers with loads but without parasitics, as the session counted them."""
    counted = re.search(r"^FLAT annotation unannotated_loaded (\d+) unannotated_unloaded (\d+)$", log, re.M)
    if not counted:
        return ["no count of unannotated drivers in the log"]
    if omitted or not int(counted.group(1)):
        return []
    names = re.findall(r"^FLAT unannotated_driver (\S+)$", log, re.M)
    return [f"{counted.group(1)} drivers with loads have no parasitics, first: {', '.join(names[:5])}"]


def constraint_problems(out, log):
    """Unclocked, looping or unconstrained endpoints, from check_setup as the session sorted it."""
    problems = []
    report = out / "check_setup.rpt"
    if not report.is_file():
        problems.append("no check_setup report")
    else:
        lines = [line.strip() for line in report.read_text().splitlines() if line.strip()]
        if lines:
            problems.append(f"check_setup reports {len(lines)} lines, first: {lines[0]} (see {report})")
    counted = re.search(r"^FLAT constrained unconstrained (\d+) bounded_by_max_delay (\d+)$", log, re.M)
    if not counted:
        problems.append("no count of unconstrained endpoints in the log")
    elif int(counted.group(1)):
        names = re.findall(r"^FLAT unconstrained_endpoint (\S+)$", log, re.M)
        problems.append(f"{counted.group(1)} unconstrained endpoints, first: {', '.join(names[:5])}")
    for name, slack in re.findall(r"^FLAT bounded_endpoint (\S+) (\S+)$", log, re.M):
        if float(slack) < 0:
            problems.append(f"{name} misses its set_max_delay bound by {slack} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Time cpr_top with its eight tiles flat, one sta session a corner")
    add_input_arguments(parser)
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_OUT)
    args = parser.parse_args()

    # Check the inputs
    problems, omitted = check_inputs(args)
    for problem in problems:
        print(f"flat-timing: FAIL {problem}")
    if problems:
        print("FLAT TIMING FAIL")
        return 1
    for name in omitted:
        print(f"flat-timing: running without the {name}, so the figures are estimates")

    # Run one sta session per corner
    signal.signal(signal.SIGTERM, stop_sessions)
    threads = max(1, args.threads // len(args.corners))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        runs = {corner: pool.submit(run_sta, "timing", corner, args, args.out / corner, threads) for corner in args.corners}
        results = {corner: run.result() for corner, run in runs.items()}

    # Judge each group and check
    failures = []
    rows = []
    for corner, (code, log) in results.items():
        out = args.out / corner
        failures += [f"{corner}: {problem}" for problem in session_problems(code, log)]
        failures += [f"{corner}: {problem}" for problem in annotation_problems(log, omitted)]
        failures += [f"{corner}: {problem}" for problem in constraint_problems(out, log)]
        found = {}
        for line in log.splitlines():
            match = GROUP_LINE.match(line)
            if match:
                found[(match.group(1), match.group(2))] = match.groups()
        for check in CHECKS[corner]:
            for group in GROUPS:
                if (group, check) not in found:
                    failures.append(f"{corner}: no result for {group} {check}")
                    rows.append((group, corner, check, "missing", "-", "-", "-", "-", "FAIL"))
                    continue
                _, _, endpoints, starts, foreign, unconstrained, worst, expected, missing = found[(group, check)]
                faults = []
                if int(endpoints) == 0:
                    faults.append("matches no path")
                if int(unconstrained):
                    faults.append(f"{unconstrained} unconstrained endpoints")
                if int(missing):
                    faults.append(f"{missing} of {expected} expected pins or bits not reached")
                if int(foreign):
                    faults.append(f"{foreign} paths start outside the top's registers")
                if worst == "none" or float(worst) < 0:
                    faults.append(f"worst slack {worst} ps")
                failures += [f"{corner}: {group} {check}: {fault}" for fault in faults]
                rows.append((group, corner, check, worst, endpoints, starts, expected, missing, "FAIL" if faults else "pass"))
        for line in log.splitlines():
            if line.startswith("FLAT missing"):
                print(f"flat-timing: {corner}: {line}")

    # Print and save the summary
    print()
    header = ("group", "corner", "check", "worst ps", "endpoints", "starts", "expected", "missing", "")
    widths = (13, 7, 6, 9, 10, 7, 9, 8, 5)
    print(" ".join(f"{text:<{width}}" for text, width in zip(header, widths)))
    for row in rows:
        print(" ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)))
    print()
    (args.out / "summary.txt").write_text(
        "\n".join(" ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)) for row in [header, *rows]) + "\n")

    # Report the verdict
    for failure in failures:
        print(f"flat-timing: FAIL {failure}")
    if failures:
        print("FLAT TIMING FAIL")
        return 1
    if omitted:
        print(f"FLAT TIMING ESTIMATE: clean, but run without the {' and '.join(omitted)}, which is no pass")
        return 2
    if set(args.corners) != set(CORNER_LIBS):
        print(f"FLAT TIMING PARTIAL: clean at {' and '.join(args.corners)} only, which is no pass")
        return 2
    if non_final(args):
        print(f"FLAT TIMING PASS on non-final inputs (the {', '.join(non_final(args))} given)")
        return 0
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
