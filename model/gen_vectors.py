#!/usr/bin/env python3
"""Testbench vector generator"""

import cmath
import functools
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cpr_model import (  # noqa: E402
    LANES, LANES_PER_TILE, LATENCY, LEVEL, QUARTER, TILES, TURN, CprModel, Settings, derotate, pack_word,
    round8, round_even, search_angle, sincos, tile_estimate, test_phases)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

NUM_TEST_PHASES = 3
MAGIC = 0x43505256
ENTRY_BITS = 512
SLOT_BITS = 32
DESCRIPTOR_ENTRIES = 2
MAX_CANDIDATES = 64

# Neighbouring boundary words that may give the same outputs
MAX_ALIKE = 3
BURST_WORDS = LATENCY + 1

# Words that can still be inside the pipeline, uncounted, when a stream stops
SETTLE_WORDS = LATENCY
INSIDE_WORDS = LATENCY - 2

DEFAULT = Settings()
KIND_RING = 0
KIND_STEP = 1


class VectorError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise VectorError(message)


# Stimulus

LEVELS = (-3, -1, 1, 3)
INNER = [(i, q) for i in (-1, 1) for q in (-1, 1)]
OUTER = [(i, q) for i in (-3, 3) for q in (-3, 3)]
MIDDLE = [(i, q) for i in (-3, -1, 1, 3) for q in (-3, -1, 1, 3) if abs(i) != abs(q)]


def clamp8(value):
    return max(-128, min(127, value))


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def level(self, kind="any"):
        if kind == "ring":
            return self.rng.choice(INNER + OUTER)
        if kind == "middle":
            return self.rng.choice(MIDDLE)
        return self.rng.choice(LEVELS), self.rng.choice(LEVELS)

    def symbol(self, level, phase, noise=0.0, scale=LEVEL):
        value = complex(level[0], level[1]) * scale * cmath.exp(2j * math.pi * phase / TURN)
        if noise:
            value += complex(self.rng.gauss(0.0, noise), self.rng.gauss(0.0, noise))
        return clamp8(math.floor(value.real + 0.5)), clamp8(math.floor(value.imag + 0.5))

    def word(self, phases, noise=0.0, kinds="any", gain=1.0):
        """Received lanes and transmitted levels of one word."""
        if not isinstance(phases, (list, tuple)):
            phases = [phases] * LANES
        if isinstance(kinds, str):
            kinds = [kinds] * LANES
        levels = [self.level(kind) for kind in kinds]
        lanes = [self.symbol(level, phase, noise, LEVEL * gain) for level, phase in zip(levels, phases)]
        return lanes, levels


def lane_phases(start, per_symbol, first_symbol, wander=None):
    phases = []
    for lane in range(LANES):
        offset = wander[lane // LANES_PER_TILE] if wander else 0.0
        phases.append(start + per_symbol * (first_symbol + lane) + offset)
    return phases


# Segments

@dataclass
class Boundary:
    kind: int
    event_word: int
    first: int
    count: int
    after: Settings
    specials: list = field(default_factory=list)
    stream: list = field(default_factory=list)


@dataclass
class Segment:
    name: str
    words: list
    settings: Settings = DEFAULT
    reference: list = None
    error_limit: int = 0
    mark_word: int = 0
    mark_slips: int = 0
    stop_word: int = 0
    boundaries: list = field(default_factory=list)
    results: list = None
    outputs: list = None
    streams: list = None

    @property
    def slips(self):
        return [result.slips for result in self.results]


def run_model(words, settings):
    return CprModel(NUM_TEST_PHASES).run(words, settings)


def settle_check(segment, end=None):
    """Require that no word near the end of the stream slips, so the count is final."""
    end = len(segment.results) if end is None else end
    recent = segment.slips[max(0, end - SETTLE_WORDS):end]
    require(sum(recent) == 0, f"{segment.name}: slips among the last {SETTLE_WORDS} words before {end}")


def finish(segment, settled=True):
    segment.results = run_model(segment.words, [segment.settings] * len(segment.words))
    segment.outputs = [result.output for result in segment.results]
    if not segment.stop_word:
        segment.stop_word = len(segment.words)
    if settled:
        settle_check(segment)
    return segment


def checked_outputs(segment):
    """Outputs that leave the block before the stream stops."""
    return segment.outputs[:max(0, segment.stop_word - INSIDE_WORDS)]


def require_all_phases(name, words, results, step, first=0):
    """Require that the tiles choose every test phase m at this step."""
    chosen = set()
    for n in range(first, len(results)):
        for tile in range(TILES):
            lanes = words[n][LANES_PER_TILE * tile:LANES_PER_TILE * (tile + 1)]
            _, m, _ = tile_estimate(lanes, results[n].seeds[tile], step, NUM_TEST_PHASES)
            chosen.add(m)
    require(chosen == set(test_phases(NUM_TEST_PHASES)), f"{name}: test phases chosen {sorted(chosen)}")


def require_distinct(segments):
    """Require that the checked outputs tell the segments' settings apart."""
    for a in range(len(segments)):
        for b in range(a + 1, len(segments)):
            require(checked_outputs(segments[a]) != checked_outputs(segments[b]),
                    f"{segments[a].name} and {segments[b].name} give the same checked outputs")


def boundary_settings(segment, positions):
    """Settings of every word with boundary j at word positions[j]."""
    per_word = []
    for n in range(len(segment.words)):
        current = segment.settings
        for boundary, position in zip(segment.boundaries, positions):
            if n >= position:
                current = boundary.after
        per_word.append(current)
    return per_word


def finish_boundaries(segment):
    """Expected streams and the outputs around every candidate boundary."""
    count = len(segment.words)
    nominal = [b.first + b.count // 2 for b in segment.boundaries]
    regions = [segment.settings] + [b.after for b in segment.boundaries]
    streams = [run_model(segment.words, [settings] * count) for settings in regions]
    for j, boundary in enumerate(segment.boundaries):
        require(boundary.count <= MAX_CANDIDATES, f"{segment.name}: too many candidates")
        boundary.stream = [result.output for result in streams[j + 1]]
        if j + 1 < len(segment.boundaries):
            following = segment.boundaries[j + 1]
            require(boundary.first + boundary.count + 2 < following.first - 1,
                    f"{segment.name}: candidate zones {j} and {j + 1} overlap")
    segment.streams = streams
    segment.results = streams[0]
    segment.outputs = [result.output for result in streams[0]]
    if not segment.stop_word:
        segment.stop_word = count

    # Run every candidate with the other boundaries at their nominal words
    for j, boundary in enumerate(segment.boundaries):
        zone_first = boundary.first - 1
        zone_last = boundary.first + boundary.count
        zone_end = (segment.boundaries[j + 1].first - 1 if j + 1 < len(segment.boundaries)
                    else count - 1)
        patterns = {}
        totals = {sum(result.slips for result in streams[0])}
        for candidate in range(boundary.first, boundary.first + boundary.count):
            positions = list(nominal)
            positions[j] = candidate
            results = run_model(segment.words, boundary_settings(segment, positions))
            for n in range(zone_first, min(zone_end, len(results))):
                if n < candidate - 1:
                    require(results[n].output == streams[j][n].output,
                            f"{segment.name}: candidate {candidate} differs before its boundary at {n}")
                elif n > candidate + 1:
                    require(results[n].output == streams[j + 1][n].output,
                            f"{segment.name}: candidate {candidate} differs after its boundary at {n}")
                    require(results[n].seeds == streams[j + 1][n].seeds,
                            f"{segment.name}: candidate {candidate} leaves other seeds at {n}")
            totals.add(sum(result.slips for result in results))
            boundary.specials.append([results[candidate + d].output for d in (-1, 0, 1)])
            pattern = tuple(tuple(results[n].output) for n in range(zone_first, zone_last + 1))
            patterns.setdefault(pattern, []).append(candidate)
        for alike in patterns.values():
            require(alike == list(range(alike[0], alike[0] + len(alike))) and len(alike) <= MAX_ALIKE,
                    f"{segment.name}: candidates {alike} cannot be told apart")
        require(len(totals) == 1, f"{segment.name}: the slip count depends on boundary {j}: {sorted(totals)}")
    return segment


# Phase search for constructed seeds

def raw_seeds_of(words, settings=DEFAULT):
    results = run_model(words, [settings] * len(words))
    return results


def tune_phase(target, build, probe, low=None, high=None):
    """Smallest phase step near target at which probe(results) holds."""
    low = target - 24 if low is None else low
    high = target + 24 if high is None else high
    steps = int((high - low) * 8)
    order = sorted(range(steps + 1), key=lambda i: abs(low + i / 8 - target))
    for i in order:
        phase = low + i / 8
        if probe(raw_seeds_of(build(phase))):
            return phase
    raise VectorError(f"no phase near {target} meets the probe")


# Cases

def qam_stream(stimulus, count, start, per_symbol=0.0, noise=0.0, walk=0.0, wander=0.0):
    words = []
    references = []
    phase = start
    for n in range(count):
        offsets = [stimulus.rng.uniform(-wander, wander) for _ in range(TILES)] if wander else None
        lanes, levels = stimulus.word(lane_phases(phase, per_symbol, LANES * n, offsets), noise)
        words.append(lanes)
        references.append(levels)
        if walk:
            phase += stimulus.rng.gauss(0.0, walk)
    return words, references


def burst(name, seed, settings=DEFAULT, phase=300.0, noise=6.0, wander=30.0, count=BURST_WORDS,
          settled=True):
    words, _ = qam_stream(Stimulus(seed), count, phase, noise=noise, wander=wander)
    return finish(Segment(name, words, settings), settled)


WORKLOAD_WORDS = 3400


def workload():
    stimulus = Stimulus(101)
    words, _ = qam_stream(stimulus, WORKLOAD_WORDS, 900.0, per_symbol=0.06, noise=5.0, walk=2.0, wander=12.0)
    tail, _ = qam_stream(stimulus, 40, 900.0 + 0.06 * LANES * WORKLOAD_WORDS, per_symbol=0.0, noise=3.0)
    segment = finish(Segment("workload", words + tail))
    quarters = {seed >> 10 for result in segment.results for seed in result.seeds}
    require(len(quarters) >= 2, "workload: the seeds never cross a quarter turn")
    return [segment]


def slip_words(stimulus, count, phase, noise=3.0):
    """Words whose phase moves by an eighth of a quarter turn or more each word."""
    words = []
    for n in range(count):
        lanes, _ = stimulus.word(phase + 512 * (n % 2), noise)
        words.append(lanes)
    return words


def core_reset():
    stimulus = Stimulus(202)
    calm, _ = qam_stream(stimulus, 8, 300.0, noise=4.0)
    jumps = slip_words(stimulus, 6, 300.0)
    rest, _ = qam_stream(stimulus, 220, 300.0, noise=4.0, wander=20.0)
    first = Segment("running", calm + jumps + rest, mark_word=40, stop_word=200)
    finish(first, settled=False)
    require(sum(first.slips[:20]) > 0, "running: no slips in the early words")
    require(sum(first.slips[20:]) == 0, "running: slips after word 20")
    first.mark_slips = sum(first.slips)

    words, _ = qam_stream(stimulus, 120, 700.0, per_symbol=0.05, noise=6.0, wander=20.0)
    step7 = finish(Segment("step 7", words, Settings(step=7)))
    require(sum(step7.slips) == 0, "step 7: slips")
    require_all_phases(step7.name, step7.words, step7.results, 7)

    after = burst("burst step 7", 203, Settings(step=7))
    plain = burst("burst step 6", 203)
    require_distinct([after, plain])
    return [first, step7, after]


def apb_reset():
    stimulus = Stimulus(303)
    words, _ = qam_stream(stimulus, 440, 200.0, per_symbol=0.02, noise=6.0, wander=50.0)
    segment = Segment("apb reset stream", words, mark_word=20, boundaries=[
        Boundary(KIND_STEP, 130, 130 - 20, 64, Settings(step=5)),
        Boundary(KIND_STEP, 300, 300 + 16, 64, Settings(step=6))])
    finish_boundaries(segment)
    settle_check(segment)
    return [segment]


def reset_length():
    stimulus = Stimulus(404)
    words, _ = qam_stream(stimulus, 60, 600.0, per_symbol=0.1, noise=12.0, walk=4.0)
    traffic = finish(Segment("traffic", words), settled=False)
    plain = burst("burst step 6", 405)
    step7 = burst("burst step 7", 405, Settings(step=7))
    require_distinct([plain, step7])
    return [plain, step7, traffic]


def reset_settings():
    segments = [burst(f"burst step {k}", 505, Settings(step=k)) for k in (5, 6, 7)]
    require_distinct(segments)
    return segments


def reset_slip():
    stimulus = Stimulus(606)
    jumps = slip_words(stimulus, 5, 100.0)
    calm, _ = qam_stream(stimulus, 46, 100.0, noise=4.0)
    segment = finish(Segment("slip burst", jumps + calm))
    require(sum(segment.slips) >= 3, "slip burst: fewer than three slips")
    return [segment]


# Words offered in every cycle from a core reset's release, the first of them
# accepted anywhere from word FIRST_CANDIDATE on
FIRST_WORDS = 140
FIRST_CANDIDATE = 24
FIRST_CANDIDATES = 28


def reset_release():
    stimulus = Stimulus(707)
    words, _ = qam_stream(stimulus, FIRST_WORDS, 800.0, per_symbol=0.03, noise=6.0, walk=1.0, wander=20.0)
    offered = finish(Segment("first words", words, mark_word=FIRST_CANDIDATE, mark_slips=FIRST_CANDIDATES,
                             stop_word=FIRST_WORDS))

    # Run the model from each word that can be the first one accepted
    candidates = []
    for first in range(FIRST_CANDIDATE, FIRST_CANDIDATE + FIRST_CANDIDATES):
        candidate = finish(Segment(f"first word {first}", words[first:]))
        candidate.words = []
        candidate.mark_word = first
        candidates.append(candidate)
    firsts = {tuple(candidate.outputs[0]) for candidate in candidates}
    require(len(firsts) == FIRST_CANDIDATES, "first words: two candidates give the same first output")
    require(all(len(c.outputs) > BURST_WORDS for c in candidates), "first words: too few outputs")

    running = burst("running stream", 708, count=120)
    bursts = [burst(f"burst step {k}", 709, Settings(step=k)) for k in (5, 6, 7)]
    require_distinct(bursts)
    return [offered] + candidates + [running] + bursts + [resumed_stream()]


# A write that reaches the core while the stream is stopped takes effect from
# word w - 24 for the step, with w the first word after the stop
STEP_BOUNDARY = -24


def resumed_stream():
    """Step 7, then step 5 from the words that pass rank 25 after the stream resumes."""
    words, _ = qam_stream(Stimulus(710), 2 * BURST_WORDS, 300.0, noise=6.0, wander=30.0)
    stop = BURST_WORDS
    segment = Segment("step 5 written after an APB reset", words, Settings(step=7), mark_word=stop)
    changed = [Settings(step=7 if n < stop + STEP_BOUNDARY else 5) for n in range(len(words))]
    segment.results = run_model(words, changed)
    segment.outputs = [result.output for result in segment.results]
    segment.stop_word = len(words)
    settle_check(segment)

    # Require that the checked outputs tell the written step from the defaults
    lost = [Settings(step=7 if n < stop + STEP_BOUNDARY else 6) for n in range(len(words))]
    defaults = [result.output for result in run_model(words, lost)]
    require(checked_outputs(segment) != defaults[:len(checked_outputs(segment))],
            "resumed stream: step 5 and the defaults give the same checked outputs")
    return segment


def settings_change():
    return [settings_stream()] + search_streams()


def settings_stream():
    ring = Settings(ring_outer=17000)
    both = Settings(ring_outer=17000, step=5)

    # Try draws until the boundaries can be found and the slip count is fixed
    for seed in range(707, 747):
        stimulus = Stimulus(seed)
        words, _ = qam_stream(stimulus, 200, 400.0, per_symbol=0.02, noise=6.0, wander=45.0)
        segment = Segment("settings stream", words, boundaries=[
            Boundary(KIND_RING, 10, 10 - 2, 62, ring),
            Boundary(KIND_STEP, 105, 105 - 28, 64, both)])
        try:
            finish_boundaries(segment)
            settle_check(segment)
            last = segment.boundaries[-1]
            require_all_phases(segment.name, words, segment.streams[-1], 5, last.first + last.count + 1)
            return segment
        except VectorError as error:
            failure = error
    raise failure


def slips():
    stimulus = Stimulus(808)
    zero, _ = qam_stream(stimulus, 50, 0.0, noise=7.0)
    drift, _ = qam_stream(stimulus, 110, 0.0, per_symbol=0.4, noise=4.0)
    jumps = slip_words(stimulus, 120, 1408.0 + 256.0)
    calm, _ = qam_stream(stimulus, 50, 1408.0 + 256.0, noise=4.0)
    mark = len(zero) + len(drift)
    stream = finish(Segment("slip stream", zero + drift + jumps + calm, mark_word=mark))
    settle_check(stream, mark)
    stream.mark_slips = sum(stream.slips[:mark])
    require(stream.mark_slips == 0, "slip stream: the zero-phase and drifting words slip")
    raw = [r for result in stream.results[:len(zero)] for valid, r in result.raw_seeds if valid]
    require(any(r < 64 for r in raw) and any(r > 960 for r in raw),
            "slip stream: the zero-phase seeds do not straddle the quarter turn")
    quarters = {seed >> 10 for result in stream.results[len(zero):mark] for seed in result.seeds}
    require(len(quarters) >= 2, "slip stream: the drift never crosses a quarter turn")
    require(sum(stream.slips) >= 10, "slip stream: too few slips in the ambiguous words")

    words, _ = qam_stream(stimulus, 45, 500.0, noise=3.0)
    first = finish(Segment("first seed", words))
    valid, raw = first.results[0].raw_seeds[0]
    require(valid and 257 <= raw <= 767, f"first seed: tile 0 raw seed is {raw}")
    require(sum(first.slips) == 0, "first seed: slips")
    return [stream, first]


def window_words(stimulus, phase_a, phase_b, ring_lanes_a, ring_lanes_b, zero_pair=None):
    """A word of middle-ring symbols with ring symbols only on the given lanes."""
    lanes = []
    for lane in range(LANES):
        if lane in ring_lanes_a:
            lanes.append(stimulus.symbol(OUTER[lane % 4], phase_a))
        elif lane in ring_lanes_b:
            lanes.append(stimulus.symbol(OUTER[lane % 4], phase_b))
        else:
            lanes.append(stimulus.symbol(stimulus.level("middle"), phase_a))
    if zero_pair is not None:
        lanes[zero_pair] = (32, 32)
        lanes[zero_pair + 1] = (45, 0)
    return lanes


# Seeds on either side of the quarter-turn wrap at 512, reachable with outer points
LEFT_SEED = 501
RIGHT_SEED = 517


def empty_windows():
    """Empty and zero windows next to a quarter-turn wrap, empty and all-zero words, saturation."""
    low_lanes = range(2, 6)
    high_lanes = range(22, 26)

    def build(phase_a, phase_b, extra=()):
        stimulus = Stimulus(909)
        words = [stimulus.word(phase_a, 0.0)[0] for _ in range(4)]
        words.append(window_words(stimulus, phase_a, phase_b, low_lanes, high_lanes))
        words += [stimulus.word(phase_b, 0.0)[0] for _ in range(3)]
        words.append(window_words(stimulus, phase_b, phase_a, low_lanes, high_lanes))
        words += [stimulus.word(phase_a, 0.0)[0] for _ in range(2)]
        words.append(window_words(stimulus, phase_a, phase_b, low_lanes, high_lanes, zero_pair=14))
        words += [stimulus.word(phase_b, 0.0)[0] for _ in range(2)]
        words += list(extra)
        return words

    phase_a = tune_phase(LEFT_SEED, lambda p: build(p, RIGHT_SEED),
                         lambda results: results[4].raw_seeds[2] == (1, LEFT_SEED))
    phase_b = tune_phase(RIGHT_SEED, lambda p: build(phase_a, p),
                         lambda results: results[4].raw_seeds[4] == (1, RIGHT_SEED))
    stimulus = Stimulus(910)

    # Append an empty word, all-zero words and saturating words
    middle = [stimulus.word(phase_b, 0.0, "middle")[0] for _ in range(3)]
    calm = [stimulus.word(phase_b - 40 * n, 2.0)[0] for n in range(1, 7)]
    zeros = [[(0, 0)] * LANES for _ in range(3)]
    hot = []
    for n in range(6):
        lanes, _ = stimulus.word(250.0, 2.0)
        for lane, value in zip((1, 9, 17, 25), ((127, 127), (-128, -128), (127, -128), (-128, 127))):
            lanes[(lane + 2 * n) % LANES] = value
        hot.append(lanes)
    tail = [stimulus.word(250.0, 3.0)[0] for _ in range(45)]
    words = build(phase_a, phase_b, middle + calm + zeros + hot + tail)
    segment = finish(Segment("empty windows", words))
    results = segment.results

    # Check the constructed cases
    for n, (left, right) in ((4, (LEFT_SEED, RIGHT_SEED)), (8, (RIGHT_SEED, LEFT_SEED)), (11, (LEFT_SEED, RIGHT_SEED))):
        seeds = results[n].raw_seeds
        require(seeds[3] == (0, 0), f"empty windows: word {n} tile 3 has a seed")
        require(seeds[2] == (1, left) and seeds[4] == (1, right),
                f"empty windows: word {n} seeds {seeds[2]} {seeds[4]}")
        require(results[n].seeds[4] >> 10 == results[n].seeds[2] >> 10,
                f"empty windows: word {n} takes a quarter jump across the empty tile")
    require(results[4].totals[3][2] == 0, "empty windows: word 4 tile 3 counts ring symbols")
    require(results[11].totals[3] == (0, 0, 2), f"empty windows: zero window {results[11].totals[3]}")
    empty_word = 15
    require(all(valid == 0 for valid, _ in results[empty_word].raw_seeds),
            "empty windows: the middle-ring word has a seed")
    require(results[empty_word].seeds == [results[empty_word - 1].seeds[-1]] * TILES,
            "empty windows: the middle-ring word does not pass the carried seed on")
    zero_word = empty_word + 2 + len(calm) + 1
    require(all(valid == 0 for valid, _ in results[zero_word].raw_seeds)
            and all(total[2] > 0 for total in results[zero_word].totals),
            "empty windows: the all-zero word is not a word of zero windows")
    require(results[zero_word].output == [(0, 0)] * LANES, "empty windows: all-zero output")
    first_hot = zero_word + 2
    saturated = 0
    for n in range(first_hot, first_hot + len(hot)):
        for lane, (real, imag) in enumerate(words[n]):
            c, s = sincos(results[n].angles[lane // LANES_PER_TILE])
            for value in (real * c + imag * s, imag * c - real * s):
                if not -128 <= round_even(value, 7) <= 127:
                    saturated += 1
    require(saturated >= 12, f"empty windows: only {saturated} outputs saturate")
    return segment


def nudges(reach=3):
    """Small moves of one symbol, nearest first."""
    moves = [(di, dq) for di in range(-reach, reach + 1) for dq in range(-reach, reach + 1)]
    return sorted(moves, key=lambda move: (abs(move[0]) + abs(move[1]), move))


def nudge(word, lane, move):
    word = list(word)
    word[lane] = (clamp8(word[lane][0] + move[0]), clamp8(word[lane][1] + move[1]))
    return word


def carried_seed_case():
    """Tile 0 empty while the carried seed is 1000 and tile 1 has raw seed 10."""
    stimulus = Stimulus(1001)
    words = [stimulus.word(1000.0, 0.0)[0] for _ in range(3)]
    kinds = ["ring" if lane in range(22, 26) else "middle" if lane >= 26 else "any" for lane in range(LANES)]
    words.append(stimulus.word(1000.0, 0.0, kinds)[0])
    kinds = ["middle"] * 10 + ["ring"] * 4 + ["any"] * 18
    words.append(stimulus.word(1034.0, 0.0, kinds)[0])
    words.append(stimulus.word(1034.0, 0.0)[0])

    # Nudge one ring symbol of each window onto the exact seeds
    def settle(index, lanes, probe):
        for lane in lanes:
            for move in nudges(6):
                trial = words[:index] + [nudge(words[index], lane, move)] + words[index + 1:]
                if probe(run_model(trial, [DEFAULT] * len(trial))):
                    return trial
        return words

    words = settle(3, range(22, 26), lambda results: results[3].seeds[7] == 1000)
    words = settle(4, range(10, 14), lambda results: results[4].raw_seeds[1] == (1, 10))
    words += [stimulus.word(1034.0, 2.0)[0] for _ in range(45)]

    segment = finish(Segment("carried seed", words))
    results = segment.results
    require(all(seed >> 10 == 0 for result in results[:4] for seed in result.seeds),
            "carried seed: the first words leave quarter 0")
    require(results[3].seeds[7] == 1000, f"carried seed: carried seed is {results[3].seeds[7]}")
    require(results[4].raw_seeds[0] == (0, 0), "carried seed: tile 0 has a seed")
    require(results[4].raw_seeds[1] == (1, 10), f"carried seed: tile 1 raw seed {results[4].raw_seeds[1]}")
    require(results[4].seeds[0] == 1000 and results[4].seeds[1] == 1034,
            f"carried seed: seeds {results[4].seeds[:2]}")
    require(results[4].slips == 0, "carried seed: the quarter jump counts a slip")
    return segment


def phase_offset_case():
    """A true phase of 141 units in tiles whose seed sits near 100."""
    stimulus = Stimulus(1101)
    words = []
    reference = []
    for _ in range(60):
        lanes = []
        levels = []
        for lane in range(LANES):
            offset = (lane // LANES_PER_TILE) % 2 == 0
            level = stimulus.level("middle" if offset else "ring")
            lanes.append(stimulus.symbol(level, 141.0 if offset else 100.0, 1.0))
            levels.append((LEVEL * level[0], LEVEL * level[1]))
        words.append(lanes)
        reference.append(levels)
    segment = Segment("phase offset", words, Settings(step=5), reference=reference, error_limit=40)
    finish(segment)
    farthest = 0
    lowest = test_phases(NUM_TEST_PHASES)[0]
    for n, result in enumerate(segment.results):
        error = mean_error(result.output, segment.reference[n])
        require(error <= segment.error_limit, f"phase offset: word {n} error {error}")
        require(mean_error(segment.words[n], segment.reference[n]) > 4 * segment.error_limit,
                f"phase offset: word {n} is judged right without derotation")
        for tile in range(0, TILES, 2):
            lanes = words[n][LANES_PER_TILE * tile:LANES_PER_TILE * (tile + 1)]
            angle, m, _ = tile_estimate(lanes, result.seeds[tile], 5, NUM_TEST_PHASES)
            require(abs(result.seeds[tile] - 100) <= 16, f"phase offset: word {n} tile {tile} seed {result.seeds[tile]}")
            farthest += m == lowest
            require(abs(angle - 141) <= 12, f"phase offset: word {n} tile {tile} angle {angle}")
    tiles = len(segment.results) * TILES // 2
    require(farthest >= 3 * tiles // 4,
            f"phase offset: the search turns by {search_angle(5, lowest)} in {farthest} of {tiles} tiles")
    return segment


def mean_error(lanes, reference):
    return sum((a - c) ** 2 + (b - d) ** 2 for (a, b), (c, d) in zip(lanes, reference)) // LANES


def windows():
    return [empty_windows(), carried_seed_case(), phase_offset_case()]


def registers():
    written = Settings(ring_inner=1500, ring_outer=20000, step=5)
    segments = [burst("burst written", 1201, written, noise=7.0, wander=10.0, count=60, settled=False)]
    for name, settings in (("burst inner", Settings(6144, 20000, 5)),
                           ("burst outer", Settings(1500, 14336, 5)),
                           ("burst step", Settings(1500, 20000, 6))):
        segments.append(burst(name, 1201, settings, noise=7.0, wander=10.0, count=60, settled=False))
    require_distinct(segments)
    return segments[:1]


def pass_through():
    return [burst("idle stream", 1301, count=50)]


# Search corners

SEARCH_WORDS = 600
SEARCH_STEPS = (5, 6, 7)
PHASES = test_phases(NUM_TEST_PHASES)
THRESHOLDS = (-64, 0, 64)
REGIONS = ("exact", "above", "below", "sliver", "tie")

# Slivers just below a threshold, where the error saturates, are drawn twice as often
REGION_DRAW = REGIONS + ("sliver",)
NEAR_LSB = 8
NUDGES = [(di, dq) for di in range(-2, 3) for dq in range(-2, 3)]
CLOSE_TRIES = 6

# Shares of corner kinds and of tiles that must be built
# Some corners cannot bring their phase close to a rival with middle-ring lanes
# alone, mostly the slivers at step 7, where the test phases lie close together.
CORNER_SHARE = 0.7
BUILT_SHARE = 0.6


def middle(symbol):
    real, imag = symbol
    return (-128 <= real <= 127 and -128 <= imag <= 127
            and DEFAULT.ring_inner < real * real + imag * imag < DEFAULT.ring_outer)


MIDDLE_SYMBOLS = [(i, q) for i in range(-128, 128) for q in range(-128, 128) if middle((i, q))]
KNOWN_DISTANCES = {}
NEAREST_MOVES = nudges(2)
NEAR_SYMBOLS = [symbol for symbol in MIDDLE_SYMBOLS
                if any(abs(part - threshold) <= NEAR_LSB for part in symbol for threshold in THRESHOLDS)]


def phase_distances(symbol, step):
    """Squared quarter-LSB error of one seed-derotated symbol at every test phase."""
    if (symbol, step) in KNOWN_DISTANCES:
        return KNOWN_DISTANCES[(symbol, step)]
    scale = 1 << step
    real, imag = symbol
    distances = []
    for m in PHASES:
        total = 0
        for value in (real * scale - m * imag, imag * scale + m * real):
            if value < -64 * scale:
                level = -3
            elif value < 0:
                level = -1
            elif value < 64 * scale:
                level = 1
            else:
                level = 3
            error = round8(value - LEVEL * level * scale, step - 2)
            total += error * error
        distances.append(total)
    KNOWN_DISTANCES[(symbol, step)] = distances
    return distances


def in_region(value, region, threshold, step):
    """Whether a test-rotated component lies in one of the corners of a decision threshold."""
    scale = 1 << step
    edge = threshold * scale
    if region == "exact":
        return value == edge
    if region == "above":
        return edge <= value < edge + NEAR_LSB * scale
    if region == "below":
        return edge - NEAR_LSB * scale <= value < edge
    if region == "sliver":
        # The quarter-LSB error saturates just below a threshold
        return edge - scale // 8 <= value < edge
    # A rounding tie of the quarter-LSB error near the threshold
    shift = step - 2
    return abs(value - edge) < 2 * NEAR_LSB * scale and value % (1 << shift) == 1 << (shift - 1)


@functools.lru_cache(maxsize=None)
def corner_table(step):
    """Seed-derotated middle-ring symbols for every corner: (m, component, region, threshold)."""
    scale = 1 << step
    table = {}
    for symbol in MIDDLE_SYMBOLS:
        real, imag = symbol
        for m in PHASES:
            rotated = (real * scale - m * imag, imag * scale + m * real)
            for component, value in enumerate(rotated):
                for threshold in THRESHOLDS:
                    for region in REGIONS:
                        if in_region(value, region, threshold, step):
                            table.setdefault((m, component, region, threshold), []).append(symbol)
    return table


def received_symbol(symbol, seed):
    """A middle-ring received symbol that derotates by the seed to the given symbol, if one exists."""
    c, s = sincos(seed)
    norm = (c * c + s * s) / 128.0
    real = round((symbol[0] * c - symbol[1] * s) / norm)
    imag = round((symbol[0] * s + symbol[1] * c) / norm)
    for dr, di in NEAREST_MOVES:
        candidate = (real + dr, imag + di)
        if middle(candidate) and derotate(candidate, seed) == symbol:
            return candidate
    return None


def rival_gap(distances, index):
    """D of the target phase less the least D of the others."""
    return distances[index] - min(d for i, d in enumerate(distances) if i != index)


def close_tile(rng, step, table, key, lane, gap, seed):
    """Four middle-ring lanes whose target phase is exactly gap away from its best rival."""
    index = PHASES.index(key[0])
    others = [other for other in range(LANES_PER_TILE) if other != lane]
    known = {}

    def distances_of(symbol):
        if symbol not in known:
            known[symbol] = phase_distances(derotate(symbol, seed), step)
        return known[symbol]

    def moves(symbol):
        return [(moved, distances_of(moved)) for moved in
                ((symbol[0] + di, symbol[1] + dq) for di, dq in NUDGES) if middle(moved)]

    for _ in range(CLOSE_TRIES):
        lanes = [rng.choice(MIDDLE_SYMBOLS) for _ in range(LANES_PER_TILE)]
        lanes[lane] = None
        for _ in range(20):
            lanes[lane] = received_symbol(rng.choice(table[key]), seed)
            if lanes[lane]:
                break
        if lanes[lane] is None:
            return None
        parts = [distances_of(symbol) for symbol in lanes]
        total = [sum(part[i] for part in parts) for i in range(len(PHASES))]

        # Draw the other lanes afresh toward the gap, then walk them one nudge at a time
        miss = abs(rival_gap(total, index) - gap)
        for other in others * 2:
            for derotated in rng.sample(NEAR_SYMBOLS, 40):
                part = phase_distances(derotated, step)
                trial = [t - p + q for t, p, q in zip(total, parts[other], part)]
                trial_miss = abs(rival_gap(trial, index) - gap)
                if trial_miss < miss:
                    symbol = received_symbol(derotated, seed)
                    if symbol:
                        miss, lanes[other], parts[other], total = trial_miss, symbol, part, trial
        while miss:
            best = None
            for other in others:
                for moved, part in moves(lanes[other]):
                    trial = [t - p + q for t, p, q in zip(total, parts[other], part)]
                    trial_miss = abs(rival_gap(trial, index) - gap)
                    if trial_miss < miss and (best is None or trial_miss < best[0]):
                        best = (trial_miss, other, moved, part, trial)
            if best is None:
                break
            miss, other, lanes[other], parts[other], total = best
        if not miss:
            return lanes

        # Close the rest with two lanes at once, against each possible rival
        for a, b in ((others[0], others[1]), (others[0], others[2]), (others[1], others[2])):
            fixed = [t - p - q for t, p, q in zip(total, parts[a], parts[b])]
            moves_a = moves(lanes[a])
            moves_b = moves(lanes[b])
            for rival in range(len(PHASES)):
                if rival == index:
                    continue
                by_difference = {}
                for moved, part in moves_b:
                    by_difference.setdefault(part[index] - part[rival], []).append((moved, part))
                need = gap - (fixed[index] - fixed[rival])
                for moved_a, part_a in moves_a:
                    for moved_b, part_b in by_difference.get(need - (part_a[index] - part_a[rival]), ()):
                        trial = [f + p + q for f, p, q in zip(fixed, part_a, part_b)]
                        if rival_gap(trial, index) == gap:
                            lanes[a], lanes[b] = moved_a, moved_b
                            return lanes
    return None


# Gaps of each constructed tile in turn: near-ties for the comparison, wider ones for the slicing corners
CLOSE_GAPS = list(range(-8, 9)) + [-300, -120, -40, -16, 16, 40, 120, 300]
CALM_WORDS = 60
GAIN_LOW = 0.6
GAIN_HIGH = 1.4


def search_segment(step, seed):
    """A noisy stream in which every other tile of a word sits on a constructed search corner."""
    settings = Settings(step=step)
    stimulus = Stimulus(seed)
    rng = stimulus.rng
    table = corner_table(step)

    # Let the gain wander, so that the outer points cross the decision threshold and saturate
    words = []
    phase = rng.uniform(0, TURN)
    gain = 1.0
    for n in range(SEARCH_WORDS - CALM_WORDS):
        offsets = [rng.uniform(-30.0, 30.0) for _ in range(TILES)]
        words.append(stimulus.word(lane_phases(phase, 0.0, 0, offsets), 6.0, gain=gain)[0])
        phase += rng.gauss(0.0, 3.0)
        gain = min(GAIN_HIGH, max(GAIN_LOW, gain + rng.gauss(0.0, 0.05)))
    tail, _ = qam_stream(stimulus, CALM_WORDS, phase, noise=3.0)
    words += tail

    # Fill the constructed tiles with middle-ring placeholders, which no window counts
    planned = [(n, tile) for n in range(SEARCH_WORDS - CALM_WORDS) for tile in range(n % 2, TILES, 2)]
    for n, tile in planned:
        for lane in range(LANES_PER_TILE * tile, LANES_PER_TILE * (tile + 1)):
            words[n][lane] = rng.choice(MIDDLE_SYMBOLS)
    first = run_model(words, [settings] * len(words))

    # Build each tile against the seed that its window gives
    by_region = {}
    for key in sorted(table):
        by_region.setdefault(key[2], []).append(key)
    targets = {}
    built = [0] * TILES
    successes = {}
    failures = {}
    for n, tile in planned:
        gap = CLOSE_GAPS[built[tile] % len(CLOSE_GAPS)]
        for _ in range(4):
            # Stop drawing a corner that failed a few times and was never built
            region = by_region[rng.choice(REGION_DRAW)]
            hopeful = [key for key in region if successes.get(key) or failures.get(key, 0) < 3]
            key = rng.choice(hopeful or region)
            lane = rng.randrange(LANES_PER_TILE)
            lanes = close_tile(rng, step, table, key, lane, gap, first[n].seeds[tile])
            if lanes:
                words[n][LANES_PER_TILE * tile:LANES_PER_TILE * (tile + 1)] = lanes
                targets[(n, tile)] = (key, lane, gap)
                built[tile] += 1
                successes[key] = successes.get(key, 0) + 1
                break
            failures[key] = failures.get(key, 0) + 1

    segment = finish(Segment(f"search step {step}", words, settings))
    require(all(a.seeds == b.seeds for a, b in zip(first, segment.results)),
            f"{segment.name}: a constructed tile moved a seed")
    check_corners(segment, step, targets, len(planned))
    return segment


def check_corners(segment, step, targets, planned):
    """Require the constructed corners in the model's own results, and report them."""
    name = segment.name
    chosen = {}
    gaps = {}
    for n, result in enumerate(segment.results):
        for tile in range(TILES):
            lanes = segment.words[n][LANES_PER_TILE * tile:LANES_PER_TILE * (tile + 1)]
            derotated = [derotate(symbol, result.seeds[tile]) for symbol in lanes]
            parts = [phase_distances(symbol, step) for symbol in derotated]
            total = [sum(part[i] for part in parts) for i in range(len(PHASES))]
            best = min(range(len(PHASES)), key=lambda i: (total[i], i))
            _, m, _ = tile_estimate(lanes, result.seeds[tile], step, NUM_TEST_PHASES)
            require(m == PHASES[best], f"{name}: word {n} tile {tile} chooses {m}, the distances {total}")
            chosen[(tile, m)] = chosen.get((tile, m), 0) + 1
            if (n, tile) in targets:
                key, lane, gap = targets[(n, tile)]
                require(rival_gap(total, PHASES.index(key[0])) == gap,
                        f"{name}: word {n} tile {tile} misses its gap {gap}")
                gaps.setdefault(tile, []).append(gap)
    built = len(targets)
    require(built >= BUILT_SHARE * planned, f"{name}: only {built} of {planned} corners were built")
    for tile in range(TILES):
        for m in PHASES:
            require(chosen.get((tile, m), 0) >= 20, f"{name}: tile {tile} chooses m = {m} too rarely")
        tile_gaps = gaps.get(tile, [])
        for gap in range(-4, 5):
            require(tile_gaps.count(gap) >= 2, f"{name}: tile {tile} has too few gaps of {gap}")
    covered = {key for key, _, _ in targets.values()}
    require(len(covered) >= CORNER_SHARE * len(corner_table(step)), f"{name}: only {len(covered)} corners built")
    ties = sum(gap == 0 for tile_gaps in gaps.values() for gap in tile_gaps)
    slivers = sum(key[2] == "sliver" for key, _, _ in targets.values())
    print(f"  {name}: {built} of {planned} tiles on corners of {len(covered)} kinds, {ties} exact ties, "
          f"{slivers} slivers")


def search_streams():
    return [search_segment(step, 1400 + step) for step in SEARCH_STEPS]


CASE_BUILDERS = {
    "workload": workload,
    "core_reset": core_reset,
    "apb_reset": apb_reset,
    "reset_length": reset_length,
    "reset_settings": reset_settings,
    "reset_slip": reset_slip,
    "reset_release": reset_release,
    "settings": settings_change,
    "slips": slips,
    "windows": windows,
    "registers": registers,
    "pass_through": pass_through,
}


# Vector file

def pack_slots(slots):
    value = 0
    for index, slot in enumerate(slots):
        require(0 <= slot < (1 << SLOT_BITS), f"slot {index} out of range: {slot}")
        value |= slot << (SLOT_BITS * index)
    return value


def layout(segments):
    """Entries of one vector file: header, descriptors, then each segment's data."""
    data_base = 1 + DESCRIPTOR_ENTRIES * len(segments)
    data = []
    descriptors = []

    def place(block, note):
        base = data_base + sum(len(placed) for _, placed in data)
        data.append((note, block))
        return base

    for index, segment in enumerate(segments):
        slots = [0] * (16 * DESCRIPTOR_ENTRIES)
        slots[0] = place([pack_word(w) for w in segment.words], f"segment {index} ({segment.name}) inputs")
        slots[1] = len(segment.words)
        slots[2] = place([pack_word(w) for w in segment.outputs], f"segment {index} expected outputs")
        slots[3] = len(segment.outputs)
        slots[4] = sum(segment.slips)
        slots[5] = segment.settings.ring_inner
        slots[6] = segment.settings.ring_outer
        slots[7] = segment.settings.step
        if segment.reference:
            slots[8] = place([pack_word(w) for w in segment.reference[:len(segment.outputs)]],
                             f"segment {index} transmitted symbols")
        slots[9] = len(segment.boundaries)
        slots[10] = segment.error_limit
        slots[11] = segment.mark_word
        slots[12] = segment.mark_slips
        slots[13] = segment.stop_word
        for j, boundary in enumerate(segment.boundaries):
            base = 16 + 8 * j
            slots[base + 0] = boundary.kind
            slots[base + 1] = boundary.event_word
            slots[base + 2] = boundary.first
            slots[base + 3] = boundary.count
            specials = [pack_word(w) for candidate in boundary.specials for w in candidate]
            slots[base + 4] = place(specials, f"segment {index} boundary {j} candidate outputs")
            slots[base + 5] = place([pack_word(w) for w in boundary.stream],
                                    f"segment {index} boundary {j} outputs after")
            slots[base + 6] = boundary.after.ring_inner
            slots[base + 7] = (boundary.after.ring_outer << 16) | boundary.after.step
        descriptors.append(slots)

    total = data_base + sum(len(block) for _, block in data)
    entries = [("header", [pack_slots([MAGIC, len(segments), total])])]
    for index, slots in enumerate(descriptors):
        entries.append((f"segment {index} descriptor",
                        [pack_slots(slots[16 * e:16 * (e + 1)]) for e in range(DESCRIPTOR_ENTRIES)]))
    return entries + data, total


def write_case(name, segments):
    entries, total = layout(segments)
    lines = [f"// generated by model/gen_vectors.py ({name}); do not edit"]
    for note, block in entries:
        lines.append(f"// {note}")
        lines += [f"{value:0{ENTRY_BITS // 4}x}" for value in block]
    path = CASES / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    return path, total


def main(names):
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names or CASE_BUILDERS:
        try:
            segments = CASE_BUILDERS[name]()
        except VectorError as error:
            sys.exit(f"gen_vectors: {name}: {error}")
        path, total = write_case(name, segments)
        summary = ", ".join(f"{s.name} {len(s.words)} words {sum(s.slips)} slips" for s in segments)
        print(f"{path.relative_to(ROOT)}: {total} entries ({summary})")


if __name__ == "__main__":
    main(sys.argv[1:])
