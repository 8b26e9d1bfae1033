#!/usr/bin/env python3
"""Bad tile vectors for the tile testbench"""

import sys
from pathlib import Path

HEADER_ENTRIES = 2
WORD_ENTRIES = 7
FIELDS = {"part": 4, "seedraw": 5, "out": 6}

# One changed expected value per case
CASES = {
    "out": ("tile_stream.hex", 100, "out", 1 << 0),
    "empty_seed": ("tile_windows.hex", None, "seedraw", 1 << 3),
}


def entries(lines):
    """Indices of the lines that hold entries, skipping comments."""
    return [index for index, line in enumerate(lines) if line.strip() and not line.startswith("//")]


def main(case, output):
    source, word, port, flip = CASES[case]
    lines = (Path(__file__).resolve().parent / source).read_text().splitlines()
    places = entries(lines)
    operations = (int(lines[places[0]], 16) >> 64) & 0xFFFFFFFF
    base = HEADER_ENTRIES + operations

    # Take the first empty window when no word is named
    if word is None:
        word = next(n for n in range((len(places) - base) // WORD_ENTRIES)
                    if int(lines[places[base + WORD_ENTRIES * n + 1]], 16) >> 35 & 1
                    and int(lines[places[base + WORD_ENTRIES * n + 2]], 16) >> 42 == 0)

    # Flip one bit of the expected value
    place = places[base + WORD_ENTRIES * word + FIELDS[port]]
    lines[place] = f"{int(lines[place], 16) ^ flip:x}"
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"tile_bad_vectors: {case}: expected {port}_data of word {word} changed in {output}")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit(f"usage: tile_bad_vectors.py {{{','.join(CASES)}}} OUTPUT")
    main(sys.argv[1], sys.argv[2])
