#!/usr/bin/env python3
# Four-state check after reset

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/xprop/cpr_top_xprop_tb.sv"
BENCH_TOP = "cpr_top_xprop_tb"
KIT_NOTICE = "sorry: ifnone with an edge-sensitive path is not supported"


def say(message):
    print(f"check-xprop: {message}", flush=True)


def finish(passed, message):
    say(message)
    print("XPROP CHECK PASS" if passed else "XPROP CHECK FAIL", flush=True)
    sys.exit(0 if passed else 1)


def rtl_list(rtl_dir):
    design = json.loads((ROOT / "designs/cpr_top.json").read_text())
    entries = []

    # Map design files to another RTL directory
    def moved(path):
        if rtl_dir and path.startswith("rtl/"):
            return str(Path(rtl_dir) / path[len("rtl/"):])
        return path

    for include in design["inc"]:
        entries.append(f"+incdir+{moved(include)}")
    for source in design["files"]:
        entries.append(moved(source))

    # Add the SRAM and clock gate models
    entries.append(moved("rtl/sim/fakeram7_64x256.sv"))
    entries.append("tests/xprop/ICGx1_ASAP7_75t_L.v")
    return entries


def read_list(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            entries.append(line)
    return entries


def expand(entries):
    sources = []
    libraries = []
    includes = []
    missing = []

    # Resolve variables and patterns
    def resolve(text):
        text = os.path.expandvars(text)
        path = text if os.path.isabs(text) else str(ROOT / text)
        matches = sorted(glob.glob(path)) if any(c in path for c in "*?[") else [path]
        found = [match for match in matches if os.path.exists(match)]
        if not found:
            missing.append(text)
        return found

    for entry in entries:
        if entry.startswith("+incdir+"):
            includes += resolve(entry[len("+incdir+"):])
        elif entry.startswith("-l "):
            libraries += resolve(entry[3:].strip())
        else:
            sources += resolve(entry)
    return sources, libraries, includes, missing


def main():
    parser = argparse.ArgumentParser(description="Four-state check of cpr_top after reset (Icarus Verilog)")
    parser.add_argument("--filelist", help="sources, one a line: a path, +incdir+DIR or -l LIBRARY; "
                                           "default: the RTL of designs/cpr_top.json")
    parser.add_argument("--rtl-dir", help="read the default RTL list from this directory instead of rtl/")
    parser.add_argument("--work", default="build/checks/xprop", help="directory for the build and the log")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for the simulation")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Find the tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            finish(False, f"{tool} is not installed")

    # Collect the sources
    # Put the bench first, because its timescale must also cover the sources that have none.
    entries = read_list(args.filelist) if args.filelist else rtl_list(args.rtl_dir)
    sources, libraries, includes, missing = expand([BENCH] + entries)
    for path in missing:
        say(f"missing file {path}")
    if missing:
        finish(False, f"{len(missing)} files missing")
    what = args.filelist or f"RTL in {args.rtl_dir or 'rtl'}"
    say(f"{what}: {len(sources) - 1} sources, {len(libraries)} libraries, {len(includes)} include directories")

    # Compile with Icarus
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    image = work / "cpr_top_xprop.vvp"
    log = work / "xprop.log"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)]
    command += [f"-I{include}" for include in includes]
    command += sources
    for library in libraries:
        command += ["-l", library]
    say("compiling with iverilog -g2012")
    started = time.monotonic()
    compiled = subprocess.run(command, capture_output=True, text=True)
    lines = (compiled.stdout + compiled.stderr).splitlines()
    notices = [line for line in lines if KIT_NOTICE in line]
    for line in lines:
        if KIT_NOTICE not in line:
            print(line, flush=True)
    if notices:
        say(f"{len(notices)} timing-path notices from the kit models (no delays are simulated)")
    if compiled.returncode != 0 or not image.exists():
        finish(False, f"compilation failed (exit {compiled.returncode})")

    # Simulate with a watchdog
    say("simulating")
    output = []
    with open(log, "w") as log_file:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=work)
        expired = threading.Event()

        def stop():
            expired.set()
            process.kill()

        watchdog = threading.Timer(args.timeout, stop)
        watchdog.start()
        for line in process.stdout:
            print(line, end="", flush=True)
            log_file.write(line)
            output.append(line.rstrip())
        process.wait()
        watchdog.cancel()
    elapsed = time.monotonic() - started
    say(f"log in {os.path.relpath(log, ROOT)}, {elapsed:.1f} s in all")
    if expired.is_set():
        finish(False, f"simulation stopped after {args.timeout} s")

    # Read the bench verdict
    verdicts = [line for line in output if line in ("XPROP PASS", "XPROP FAIL")]
    if process.returncode != 0:
        finish(False, f"simulator exited with {process.returncode}")
    if verdicts != ["XPROP PASS"]:
        finish(False, "the bench reports unknown control outputs" if "XPROP FAIL" in verdicts
               else "the bench ended without a verdict")
    finish(True, "no control output is unknown after reset")


if __name__ == "__main__":
    main()
