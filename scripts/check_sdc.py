#!/usr/bin/env python3
"""Clock uncertainty check of the constraints and of the flow's Tcl.

A clock uncertainty set on a pin or a clock takes the place of the one
inherited from its clock for both checks, so an object given only -hold
(or only -setup) is timed with no uncertainty for the other check. Every
object that a file gives a set_clock_uncertainty must therefore get both a
setup and a hold value in that file, in one command without -setup and
-hold or in one command with each.

Objects are compared by their text within one file ("[get_clocks clk]",
"$sram_clock_pins"): the check does not resolve them on a netlist, so the
same objects named by two texts count as two objects, and a variable set
again between two commands counts as one.

Each constraints file must set at least one clock uncertainty. A command
that the check cannot read (an option it does not know, a missing value or
object) fails the check.

Usage: check_sdc.py [FILE ...]   (default: the constraints of both levels
and the flow's and scripts' Tcl)
"""

import glob
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GLOBS = ["constraints/*/*.sdc", "flow/**/*.tcl", "scripts/**/*.tcl"]
FLAGS = {"-setup", "-hold", "-rise", "-fall"}
PAIR_OPTIONS = {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}


class ReadError(Exception):
    pass


def commands(text):
    """Commands of a Tcl text as (line, words), with words kept as written.

    Braces, brackets and quotes group words; a backslash-newline continues a
    command; '#' at a command's start begins a comment."""
    result = []
    i = 0
    line = 1
    n = len(text)
    while i < n:
        # Skip blank space and separators between commands
        while i < n and text[i] in " \t\n;":
            if text[i] == "\n":
                line += 1
            i += 1
        if i >= n:
            break
        start_line = line
        if text[i] == "#":
            while i < n and text[i] != "\n":
                if text[i] == "\\" and i + 1 < n and text[i + 1] == "\n":
                    line += 1
                    i += 1
                i += 1
            continue
        words = []
        word = ""
        depth_brace = 0
        depth_bracket = 0
        quoted = False
        while i < n:
            ch = text[i]
            if ch == "\\" and i + 1 < n:
                if text[i + 1] == "\n":
                    line += 1
                    i += 2
                    if depth_brace or depth_bracket or quoted:
                        word += " "
                    elif word:
                        words.append(word)
                        word = ""
                    continue
                word += text[i:i + 2]
                i += 2
                continue
            if ch == "\n":
                line += 1
            if depth_brace:
                if ch == "{":
                    depth_brace += 1
                elif ch == "}":
                    depth_brace -= 1
                word += ch
            elif ch == "{" and not quoted and not word and not depth_bracket:
                depth_brace = 1
                word += ch
            elif ch == "[":
                depth_bracket += 1
                word += ch
            elif ch == "]" and depth_bracket:
                depth_bracket -= 1
                word += ch
            elif depth_bracket:
                word += ch
            elif ch == '"':
                quoted = not quoted
                word += ch
            elif quoted:
                word += ch
            elif ch in " \t":
                if word:
                    words.append(word)
                    word = ""
            elif ch in "\n;":
                i += 1
                break
            else:
                word += ch
            i += 1
        if word:
            words.append(word)
        if depth_brace or depth_bracket or quoted:
            raise ReadError(f"line {start_line}: command not closed")
        if words:
            result.append((start_line, words))
    return result


def uncertainty_targets(words):
    """Checks and object key of one set_clock_uncertainty command."""
    checks = set()
    pair = {}
    positional = []
    k = 1
    while k < len(words):
        word = words[k]
        if word in FLAGS:
            if word in ("-setup", "-hold"):
                checks.add(word[1:])
            k += 1
        elif word in PAIR_OPTIONS:
            if k + 1 >= len(words):
                raise ReadError(f"{word} without a clock")
            pair[word.split("_")[-1].lstrip("-")] = words[k + 1]
            k += 2
        elif word.startswith("-") and not _is_number(word):
            raise ReadError(f"option {word} not known to the check")
        else:
            positional.append(word)
            k += 1
    if not checks:
        checks = {"setup", "hold"}
    if pair:
        if set(pair) != {"from", "to"} or len(positional) != 1:
            raise ReadError("inter-clock uncertainty needs -from, -to and one value")
        return checks, f"-from {pair['from']} -to {pair['to']}"
    if len(positional) != 2:
        raise ReadError(f"expected a value and objects, found {len(positional)} words")
    return checks, positional[1]


def _is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def check_file(path, name):
    """Faults of one file (shown as name), and its number of uncertainty commands."""
    faults = []
    try:
        text = path.read_text()
    except OSError as error:
        return [f"{name}: cannot read: {error}"], 0
    try:
        found = [(line, words) for line, words in commands(text)
                 if words[0] == "set_clock_uncertainty"]
    except ReadError as error:
        return [f"{name}: {error}"], 0
    objects = {}
    for line, words in found:
        try:
            checks, key = uncertainty_targets(words)
        except ReadError as error:
            faults.append(f"{name}:{line}: set_clock_uncertainty not read: {error}")
            continue
        entry = objects.setdefault(key, [line, set()])
        entry[1] |= checks
    for key, (line, checks) in objects.items():
        if checks != {"setup", "hold"}:
            given = " and ".join(f"-{c}" for c in sorted(checks))
            faults.append(f"{name}:{line}: set_clock_uncertainty on {key} has {given} alone: "
                          "give both -setup and -hold")
    if path.suffix == ".sdc" and not found:
        faults.append(f"{name}: no set_clock_uncertainty")
    return faults, len(found)


def main(argv):
    if argv:
        paths = [Path(p).resolve() for p in argv]
    else:
        paths = sorted({Path(p) for pattern in DEFAULT_GLOBS
                        for p in glob.glob(str(ROOT / pattern), recursive=True)})
    if not paths:
        print("check-sdc: FAIL no file to check")
        return 1
    faults = []
    count = 0
    files = 0
    for path in paths:
        name = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        file_faults, file_count = check_file(path, name)
        faults += file_faults
        count += file_count
        files += 1 if file_count else 0
    for fault in faults:
        print(f"check-sdc: {fault}")
    if faults:
        print(f"check-sdc: FAIL {len(faults)} faults in {len(paths)} files")
        return 1
    print(f"check-sdc: PASS {count} clock uncertainty commands in {files} of {len(paths)} files, "
          "each object with setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
