"""FRANCOLIN-CPR bit-exact model"""

import math
from dataclasses import dataclass

LANES = 32
TILES = 8
LANES_PER_TILE = 4
PAIRS = LANES // 2
TURN = 4096
QUARTER = 1024
LEVEL = 32
LATENCY = 45
SLIP_COUNT_MAX = (1 << 32) - 1
STEP_MIN = 5
STEP_MAX = 7
CORDIC_STEPS = 14
CORDIC_FRACTION = 4

DEFAULT_RING_INNER = 6144
DEFAULT_RING_OUTER = 14336
DEFAULT_STEP = 6


@dataclass(frozen=True)
class Settings:
    ring_inner: int = DEFAULT_RING_INNER
    ring_outer: int = DEFAULT_RING_OUTER
    step: int = DEFAULT_STEP


# Rounding helpers

def round_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate8(value):
    return max(-128, min(127, value))


def round8(value, shift):
    return saturate8(round_even(value, shift))


# Tables

def sincos_tables():
    cosine = []
    sine = []
    for index in range(513):
        angle = 2.0 * math.pi * index / TURN
        cosine.append(min(127, math.floor(128.0 * math.cos(angle) + 0.5)))
        sine.append(math.floor(128.0 * math.sin(angle) + 0.5))
    return cosine, sine


COS_TABLE, SIN_TABLE = sincos_tables()


def cordic_table():
    scale = 1 << (12 + CORDIC_FRACTION)
    return [math.floor(math.atan(2.0 ** -i) * scale / (2.0 * math.pi) + 0.5)
            for i in range(CORDIC_STEPS)]


CORDIC_TABLE = cordic_table()


def search_angle(step, m):
    if m < 0:
        return -search_angle(step, -m)
    return math.floor(math.atan(m * 2.0 ** -step) * TURN / (2.0 * math.pi) + 0.5)


def test_phases(num_test_phases):
    low = -(num_test_phases // 2)
    return list(range(low, low + num_test_phases))


# Angle and rotation primitives

def cordic_angle(x, y):
    """Angle of x + jy in 1/4096 turn, 0..4095; (0, 0) is never passed."""
    accumulator = 0
    if x < 0:
        x, y = -x, -y
        accumulator = 1 << (11 + CORDIC_FRACTION)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, accumulator = x + (y >> i), y - (x >> i), accumulator + CORDIC_TABLE[i]
        else:
            x, y, accumulator = x - (y >> i), y + (x >> i), accumulator - CORDIC_TABLE[i]
    return ((accumulator + (1 << (CORDIC_FRACTION - 1))) >> CORDIC_FRACTION) % TURN


def sincos(angle):
    angle %= TURN
    quadrant = angle >> 10
    fraction = angle & (QUARTER - 1)
    if fraction <= 512:
        c1, s1 = COS_TABLE[fraction], SIN_TABLE[fraction]
    else:
        c1, s1 = SIN_TABLE[QUARTER - fraction], COS_TABLE[QUARTER - fraction]
    if quadrant == 0:
        return c1, s1
    if quadrant == 1:
        return -s1, c1
    if quadrant == 2:
        return -c1, -s1
    return s1, -c1


def derotate(symbol, angle):
    real, imag = symbol
    c, s = sincos(angle)
    out_real = real * c + imag * s
    out_imag = imag * c - real * s
    return round8(out_real, 7), round8(out_imag, 7)


# Ring classifier and fourth power

def ring_lane(symbol, settings):
    real, imag = symbol
    radius2 = real * real + imag * imag
    ring = radius2 <= settings.ring_inner or radius2 >= settings.ring_outer
    a = round8(real * real - imag * imag, 8)
    b = round8(2 * real * imag, 8)
    if not ring:
        return 0, 0, 0
    return a * a - b * b, 2 * a * b, 1


def pair_partials(word, settings):
    """Sixteen (re, im, count) pair partials of one word."""
    lanes = [ring_lane(symbol, settings) for symbol in word]
    pairs = []
    for pair in range(PAIRS):
        first, second = lanes[2 * pair], lanes[2 * pair + 1]
        pairs.append((first[0] + second[0], first[1] + second[1], first[2] + second[2]))
    return pairs


EMPTY_PAIRS = [(0, 0, 0)] * PAIRS


def window_totals(previous, current, following):
    """Window total (re, im, count) of each tile: pairs 2t-3 .. 2t+4 across three words."""
    extended = list(previous[-3:]) + list(current) + list(following[:3])
    totals = []
    for tile in range(TILES):
        window = extended[2 * tile:2 * tile + 8]
        totals.append((sum(p[0] for p in window), sum(p[1] for p in window),
                       sum(p[2] for p in window)))
    return totals


def raw_seed(total):
    """(valid, r) from a window total."""
    real, imag, count = total
    if count == 0 or (real == 0 and imag == 0):
        return 0, 0
    return 1, cordic_angle(-real, -imag) >> 2


# Unwrap with the carried seed

class Unwrap:
    def __init__(self):
        self.carried = 0
        self.carried_valid = 0

    def word(self, seeds):
        """seeds: eight (valid, r). Returns (unwrapped seeds, slip count)."""
        left_seed = self.carried if self.carried_valid else None
        fallback = self.carried
        unwrapped = []
        slips = 0
        for valid, raw in seeds:
            if not valid:
                unwrapped.append(left_seed if left_seed is not None else fallback)
                continue
            if left_seed is None:
                seed = ((fallback >> 10) << 10) | raw
            else:
                difference = (left_seed & (QUARTER - 1)) - raw
                if difference > 512:
                    jump = 1
                elif difference < -512:
                    jump = -1
                else:
                    jump = 0
                if abs(difference - QUARTER * jump) > QUARTER // 4:
                    slips += 1
                quarter = ((left_seed >> 10) + jump) & 3
                seed = (quarter << 10) | raw
            unwrapped.append(seed)
            left_seed = seed
        if left_seed is not None:
            self.carried = left_seed
            self.carried_valid = 1
        return unwrapped, slips


# Tile after the seed: derotation, search, refinement, final derotation

def phase_distances(lanes, step, num_test_phases):
    """Distance D(m) of every test phase over the tile's seed-derotated lanes.

    Returns (distance, m, ym list, decisions) for each m in order."""
    scale = 1 << step
    phases = []
    for m in test_phases(num_test_phases):
        distance = 0
        rotated = []
        decisions = []
        for real, imag in lanes:
            tr = real * scale - m * imag
            ti = imag * scale + m * real
            parts = []
            for value in (tr, ti):
                if value < -64 * scale:
                    decision = -3
                elif value < 0:
                    decision = -1
                elif value < 64 * scale:
                    decision = 1
                else:
                    decision = 3
                error = round8(value - LEVEL * decision * scale, step - 2)
                distance += error * error
                parts.append(decision)
            rotated.append((round8(tr, step), round8(ti, step)))
            decisions.append(tuple(parts))
        phases.append((distance, m, rotated, decisions))
    return phases


def search(lanes, step, num_test_phases):
    """Blind phase search over the tile's seed-derotated lanes. Returns (m, ym list, decisions)."""
    best = None
    for phase in phase_distances(lanes, step, num_test_phases):
        if best is None or phase[0] < best[0]:
            best = phase
    return best[1], best[2], best[3]


def refinement(rotated, decisions):
    real = 0
    imag = 0
    for (yr, yi), (sr, si) in zip(rotated, decisions):
        real += yr * sr + yi * si
        imag += yi * sr - yr * si
    if real == 0 and imag == 0:
        return 0
    return cordic_angle(real, imag)


def tile_estimate(dl1_lanes, seed, step, num_test_phases):
    """Total angle of one tile from its delay-line-1 lanes and unwrapped seed."""
    derotated = [derotate(symbol, seed) for symbol in dl1_lanes]
    m, rotated, decisions = search(derotated, step, num_test_phases)
    rho = refinement(rotated, decisions)
    return (seed - search_angle(step, m) + rho) % TURN, m, rho


# Tile ports of one word

PARTIAL_BITS = 18
TOTAL_BITS = 21


def pack_partial(partial):
    real, imag, count = partial
    mask = (1 << PARTIAL_BITS) - 1
    return (count << (2 * PARTIAL_BITS)) | ((real & mask) << PARTIAL_BITS) | (imag & mask)


def pack_total(total):
    real, imag, count = total
    mask = (1 << TOTAL_BITS) - 1
    return (count << (2 * TOTAL_BITS)) | ((real & mask) << TOTAL_BITS) | (imag & mask)


@dataclass
class TilePorts:
    part_data: int
    seedraw_data: int
    out_data: int


def tile_ports(raw_lanes, settings, total, seed, dl1_lanes, dl2_lanes, num_test_phases):
    """Values of part_data, seedraw_data and out_data that one word gives at a tile's ports.

    settings gives the word's thresholds and step, total its window total and seed its
    unwrapped seed, as they reach the tile at total_data and seed_data.
    """
    lanes = [ring_lane(symbol, settings) for symbol in raw_lanes]
    part_data = 0
    for pair in range(LANES_PER_TILE // 2):
        first, second = lanes[2 * pair], lanes[2 * pair + 1]
        partial = (first[0] + second[0], first[1] + second[1], first[2] + second[2])
        part_data |= pack_partial(partial) << ((2 * PARTIAL_BITS + 2) * pair)
    valid, raw = raw_seed(total)
    angle, _, _ = tile_estimate(dl1_lanes, seed, settings.step, num_test_phases)
    out_data = pack_word([derotate(symbol, angle) for symbol in dl2_lanes])
    return TilePorts(part_data, (valid << 10) | raw, out_data)


# Whole block

@dataclass
class WordResult:
    output: list
    seeds: list
    raw_seeds: list
    totals: list
    angles: list
    slips: int


class CprModel:
    """Processes a stream of accepted words after a core reset."""

    def __init__(self, num_test_phases=4):
        self.num_test_phases = num_test_phases

    def run(self, words, settings):
        """words: lists of 32 (I, Q); settings: one Settings per word.

        Returns a WordResult for every word but the last, whose window needs the word after it.
        """
        partials = [pair_partials(word, cfg) for word, cfg in zip(words, settings)]
        unwrap = Unwrap()
        results = []
        for n in range(len(words) - 1):
            previous = partials[n - 1] if n > 0 else EMPTY_PAIRS
            totals = window_totals(previous, partials[n], partials[n + 1])
            seeds_raw = [raw_seed(total) for total in totals]
            seeds, slips = unwrap.word(seeds_raw)
            output = []
            angles = []
            for tile in range(TILES):
                lanes = words[n][LANES_PER_TILE * tile:LANES_PER_TILE * (tile + 1)]
                angle, _, _ = tile_estimate(lanes, seeds[tile], settings[n].step,
                                            self.num_test_phases)
                angles.append(angle)
                output.extend(derotate(symbol, angle) for symbol in lanes)
            results.append(WordResult(output, seeds, seeds_raw, totals, angles, slips))
        return results


# Bus packing

def pack_word(lanes):
    value = 0
    for index, (real, imag) in enumerate(lanes):
        value |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * index)
    return value


def _signed8(value):
    return value - 256 if value & 0x80 else value


def unpack_word(value, lanes=LANES):
    return [(_signed8((value >> (16 * i)) & 0xFF), _signed8((value >> (16 * i + 8)) & 0xFF))
            for i in range(lanes)]
