#!/usr/bin/env python3
# Stage stamps by content

import argparse
import hashlib
import pathlib
import sys

STAGES = ("Design", "Synthesis", "Floorplan", "Placement", "CTS", "Routing", "Finishing", "Views")


def config_sections(path, names):
    wanted = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        label = line[1:].strip() if line.startswith("#") else None
        if label in STAGES:
            current = label
        if current in names:
            wanted.setdefault(current, []).append(line)
    missing = [name for name in names if name not in wanted]
    if missing:
        sys.exit(f"stamp: {path} has no section {', '.join(missing)}")
    return {f"{path}:{name}": "\n".join(wanted[name]) for name in names}


def digest(text):
    return hashlib.sha256(text.encode() if isinstance(text, str) else text).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--config", required=True)
    parser.add_argument("--sections", nargs="+", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    args = parser.parse_args()

    entries = {key: digest(text) for key, text in config_sections(args.config, args.sections).items()}
    for name in sorted(set(args.files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        entries[name] = digest(path.read_bytes())
    text = "".join(f"{value}  {key}\n" for key, value in entries.items())

    stamp = pathlib.Path(args.stamp)
    old = {}
    if stamp.is_file():
        for line in stamp.read_text().splitlines():
            value, _, key = line.partition("  ")
            old[key] = value
    changed = [key for key, value in entries.items() if old.get(key) != value]
    changed += [key for key in old if key not in entries]
    if not changed:
        print(f"stamp {stamp.name}: unchanged, {len(entries)} inputs")
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    shown = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
    print(f"stamp {stamp.name}: changed {shown}")


if __name__ == "__main__":
    main()
