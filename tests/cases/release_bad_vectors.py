#!/usr/bin/env python3
"""Bad first-word vectors for the reset_release run"""

import sys
from pathlib import Path

SOURCE = "reset_release.hex"
SLOT_BITS = 32
FIRST_SEGMENT = 0

# Changed output word of each candidate
WORD = 2
FLIP = 1 << 0


def entries(lines):
    """Indices of the lines that hold entries, skipping comments."""
    return [index for index, line in enumerate(lines) if line.strip() and not line.startswith("//")]


def slot(lines, places, segment, index):
    entry = int(lines[places[1 + 2 * segment + index // 16]], 16)
    return (entry >> (SLOT_BITS * (index % 16))) & 0xFFFFFFFF


def main(output):
    lines = (Path(__file__).resolve().parent / SOURCE).read_text().splitlines()
    places = entries(lines)

    # Change one expected word of each candidate
    # The run then meets a changed word whichever word the block accepts first.
    candidates = slot(lines, places, FIRST_SEGMENT, 12)
    for segment in range(1 + FIRST_SEGMENT, 1 + FIRST_SEGMENT + candidates):
        place = places[slot(lines, places, segment, 2) + WORD]
        lines[place] = f"{int(lines[place], 16) ^ FLIP:0128x}"
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"release_bad_vectors: expected output {WORD} of candidate segments 1 to {candidates} changed in {output}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: release_bad_vectors.py OUTPUT")
    main(sys.argv[1])
