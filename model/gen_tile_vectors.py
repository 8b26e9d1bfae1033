#!/usr/bin/env python3
"""Tile testbench vector generator"""

import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors as top_vectors  # noqa: E402
from cpr_model import (  # noqa: E402
    LANES, LANES_PER_TILE, TILES, CprModel, Settings, derotate, pack_total, pack_word,
    phase_distances, tile_ports)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

NUM_TEST_PHASES = 3
MAGIC = 0x43505254
ENTRY_DIGITS = 32

# Ranks of the tile's outputs
RANK_PART = 5
RANK_SEEDRAW = 18
RANK_OUT = 42

# Schedule operations
OP_WORDS = 1
OP_IDLE = 2
OP_RESET = 3

# The core reset register stays high for 36 or 37 cycles at the minimum rst_n of 37 cycles.
# A tile needs two, since its own register lags by one edge.
TOP_RESET_CYCLES = 37
TILE_RESET_MIN = 2


class VectorError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise VectorError(message)


@dataclass
class Segment:
    """Words that follow one reset, as seen by one tile."""
    name: str
    tile: int
    words: list
    settings: list
    reset_cycles: int = TOP_RESET_CYCLES
    release_gap: int = 1
    idle_before: list = None
    stop_cycles: int = 0
    ports: list = field(default_factory=list)

    def schedule(self):
        ops = [(OP_RESET, self.reset_cycles), (OP_IDLE, self.release_gap)]
        for n in range(len(self.words)):
            gap = self.idle_before[n] if self.idle_before else 0
            if gap:
                ops.append((OP_IDLE, gap))
            ops.append((OP_WORDS, 1))
        if self.stop_cycles:
            ops.append((OP_IDLE, self.stop_cycles))
        return ops


def evaluate(segment):
    """Port values of every word of the segment at its tile."""
    count = len(segment.words)
    require(segment.release_gap >= 1, f"{segment.name}: a word in the edge at which the tile leaves reset")
    require(segment.reset_cycles >= TILE_RESET_MIN, f"{segment.name}: reset shorter than {TILE_RESET_MIN}")
    results = CprModel(NUM_TEST_PHASES).run(segment.words, segment.settings)
    first_lane = LANES_PER_TILE * segment.tile
    lanes = slice(first_lane, first_lane + LANES_PER_TILE)
    segment.ports = []
    for n, word in enumerate(segment.words):
        raw = word[lanes]
        settings = segment.settings[n]
        if n < len(results):
            result = results[n]
            total = result.totals[segment.tile]
            seed = result.seeds[segment.tile]
            ports = tile_ports(raw, settings, total, seed, raw, raw, NUM_TEST_PHASES)

            # Agree with the whole-block model
            valid, value = result.raw_seeds[segment.tile]
            require(ports.seedraw_data == (valid << 10) | value, f"{segment.name}: seed of word {n}")
            require(ports.out_data == pack_word(result.output[lanes]), f"{segment.name}: output of word {n}")
            segment.ports.append((raw, settings, pack_total(total), seed, ports, True))
        else:
            # The last word's window needs the next word, which never comes
            ports = tile_ports(raw, settings, (0, 0, 0), 0, raw, raw, NUM_TEST_PHASES)
            segment.ports.append((raw, settings, 0, 0, ports, False))
    return segment


def reached(words, edges, rank):
    """Words of a segment that reach a rank within its enabled edges."""
    return max(0, min(words, edges - rank + 1))


def expected_checks(segments):
    """Words that each output shows before a reset or the end of the run."""
    checks = [0, 0, 0]
    for index, segment in enumerate(segments):
        # The first edge of the next reset is an ordinary edge, the tile's reset register
        # samples rst_n low only at that edge.
        edges = len(segment.words) + (1 if index + 1 < len(segments) else 0)
        for port, rank in enumerate((RANK_PART, RANK_SEEDRAW, RANK_OUT)):
            checks[port] += reached(len(segment.words), edges, rank)
    return checks


def reset_checks(segments):
    """Cycles inside the reset window, from the second enabled edge of a reset until the
    tile's reset register rises. en is high in every reset cycle."""
    return sum(segment.reset_cycles - 1 for segment in segments)


# Stimulus

def random_settings(rng):
    if rng.random() < 0.3:
        return Settings(step=rng.randint(5, 7))
    inner = rng.choice((rng.randint(0, 16384), rng.randint(3000, 9000)))
    outer = rng.choice((rng.randint(inner, 32768), rng.randint(9000, 20000), 65535))
    return Settings(inner, outer, rng.randint(5, 7))


def mixed_words(seed, count, phase=300.0, walk=6.0):
    """16QAM with noise and a phase walk, with some words of random bytes or middle-ring symbols."""
    stimulus = top_vectors.Stimulus(seed)
    rng = stimulus.rng
    words = []
    for _ in range(count):
        kind = rng.random()
        if kind < 0.12:
            word = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(LANES)]
        elif kind < 0.2:
            word = stimulus.word(phase, 2.0, "middle")[0]
        else:
            word = stimulus.word(phase, rng.choice((0.0, 3.0, 8.0)), gain=rng.uniform(0.7, 1.3))[0]
        words.append(word)
        phase += rng.gauss(0.0, walk)
    return words


def idle_pattern(rng, count, one_in):
    gaps = []
    for _ in range(count):
        gaps.append(rng.choice((1, 1, 1, 2, 3)) if rng.random() < 1.0 / one_in else 0)
    return gaps


def random_segment(name, seed, tile, count, one_in=8, **options):
    rng = random.Random(seed)
    words = mixed_words(seed, count, phase=rng.uniform(0.0, 4096.0))
    settings = [random_settings(rng) for _ in range(count)]
    return Segment(name, tile, words, settings, idle_before=idle_pattern(rng, count, one_in), **options)


# Runs

def stream():
    """Random stream with idle cycles, per-word settings and resets in mid-stream."""
    segments = [
        random_segment("after power-up", 11, 3, 320),
        random_segment("after a reset of two cycles", 12, 5, 260, reset_cycles=TILE_RESET_MIN),
        random_segment("after a full reset", 13, 1, 220, release_gap=4),
    ]
    return segments


def windows():
    """Empty windows, zero windows, all-zero words and saturating symbols at the default settings."""
    built = top_vectors.empty_windows()
    words = built.words
    count = len(words)
    rng = random.Random(21)
    segments = []
    for tile, gap in ((3, 1), (0, 2), (7, 1)):
        segments.append(Segment(f"constructed windows at tile {tile}", tile, words, [built.settings] * count,
                                release_gap=gap, idle_before=idle_pattern(rng, count, 6),
                                stop_cycles=rng.randint(3, 12)))
    for segment in segments:
        evaluate(segment)
    empty = sum(1 for s in segments for raw, _, total, _, ports, complete in s.ports
                if complete and total >> 42 == 0)
    zero = sum(1 for s in segments for raw, _, total, _, ports, complete in s.ports
               if complete and total >> 42 and total & ((1 << 42) - 1) == 0)
    require(empty >= 6, f"windows: only {empty} empty windows")
    require(zero >= 6, f"windows: only {zero} zero windows")
    segments.append(boundary_segment())
    return segments


DISTANCE_TOP_BIT = 1 << 17


def boundary_segment():
    """Words whose components all lie on decision boundaries (+-64), at every step, then
    ordinary words that carry them to out_data.

    At m = 0 every error of such a lane is -128, so D(0) is 2^17 and needs the top bit of
    its 18, while the other test phases stay below it and win."""
    rng = random.Random(22)
    count = 12
    words = [[(rng.choice((-64, 64)), rng.choice((-64, 64))) for _ in range(LANES)] for _ in range(count)]
    settings = [Settings(step=5 + n % 3) for n in range(count)]
    words += mixed_words(23, RANK_OUT + 2)
    settings += [Settings() for _ in range(RANK_OUT + 2)]
    segment = Segment("decision boundaries at tile 5", 5, words, settings,
                      idle_before=idle_pattern(rng, len(words), 6), stop_cycles=rng.randint(3, 12))
    evaluate(segment)
    top = 0
    for raw, cfg, _, seed, _, complete in segment.ports[:count]:
        distances = [phase[0] for phase in
                     phase_distances([derotate(symbol, seed) for symbol in raw], cfg.step, NUM_TEST_PHASES)]
        if complete and max(distances) >= DISTANCE_TOP_BIT > min(distances):
            top += 1
    require(top == count, f"windows: {top} of {count} boundary words reach the distance's top bit")
    require(reached(len(words), len(words), RANK_OUT) >= count, "windows: boundary words do not reach out_data")
    return segment


def resets():
    """Resets of two cycles and longer after every few words, with the stream running or stopped."""
    segments = []
    lengths = (TILE_RESET_MIN, 3, TOP_RESET_CYCLES, 5)
    counts = (0, 1, 2, 4, 5, 6, 9, 10, 11, 17, 18, 19, 21, 22, 41, 42, 43, 50)
    rng = random.Random(31)
    for index, count in enumerate(counts):
        stopped = index % 3 == 2
        segments.append(random_segment(f"{count} words", 100 + index, index % TILES, count, one_in=5,
                                       reset_cycles=lengths[index % len(lengths)],
                                       release_gap=1 if index % 2 == 0 else rng.randint(2, 30),
                                       stop_cycles=rng.randint(5, 40) if stopped else 0))
    segments.append(random_segment("last", 150, 6, 70, reset_cycles=TOP_RESET_CYCLES))
    return segments


RUN_BUILDERS = {"stream": stream, "windows": windows, "resets": resets}


# File layout

def slots(*values):
    packed = 0
    for index, value in enumerate(values):
        packed |= value << (32 * index)
    return packed


def write_run(name, segments):
    for segment in segments:
        if not segment.ports:
            evaluate(segment)
    ops = []
    for kind, cycles in (op for segment in segments for op in segment.schedule()):
        if ops and kind != OP_RESET and ops[-1][0] == kind:
            ops[-1] = (kind, ops[-1][1] + cycles)
        else:
            ops.append((kind, cycles))
    words = sum(len(segment.words) for segment in segments)
    checks = expected_checks(segments)
    window = reset_checks(segments)
    lines = [f"// generated by model/gen_tile_vectors.py ({name}); do not edit",
             "// header: magic, words, operations; words checked at part_data, seedraw_data, out_data, "
             "cycles checked in resets",
             f"{slots(MAGIC, words, len(ops)):0{ENTRY_DIGITS}x}",
             f"{slots(*checks, window):0{ENTRY_DIGITS}x}",
             "// schedule: operation (1 words, 2 idle, 3 reset) and cycles"]
    lines += [f"{slots(kind, cycles):0{ENTRY_DIGITS}x}" for kind, cycles in ops]
    lines.append("// words: raw_data, settings, total_data, seed_data, part_data, seedraw_data, out_data")
    for segment in segments:
        lines.append(f"// {segment.name}: tile {segment.tile}, {len(segment.words)} words, "
                     f"reset of {segment.reset_cycles} cycles")
        for raw, settings, total, seed, ports, complete in segment.ports:
            cfg = (settings.ring_inner | (settings.ring_outer << 16) | (settings.step << 32)
                   | (int(complete) << 35))
            values = (pack_word(raw), cfg, total, seed, ports.part_data, ports.seedraw_data, ports.out_data)
            lines += [f"{value:x}" for value in values]
    path = CASES / f"tile_{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    cycles = sum(count for _, count in ops)
    print(f"{path.relative_to(ROOT)}: {len(segments)} segments, {words} words, {cycles} cycles, "
          f"checks {checks[0]} part_data, {checks[1]} seedraw_data, {checks[2]} out_data, "
          f"{window} cycles in resets")


def main(names):
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names or RUN_BUILDERS:
        try:
            write_run(name, RUN_BUILDERS[name]())
        except VectorError as error:
            sys.exit(f"gen_tile_vectors: {name}: {error}")


if __name__ == "__main__":
    main(sys.argv[1:])
