"""Model checks against the specification's rules"""

import math
import random

import pytest

from cpr_model import test_phases as phase_list
from cpr_model import (CprModel, Settings, Unwrap, cordic_angle, derotate, pack_word,
                       round_even, search_angle, sincos, unpack_word,
                       STEP_MIN, STEP_MAX, TURN)

LEVELS = (-96, -32, 32, 96)


def random_qam(rng, count):
    return [(rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(count)]


def channel(rng, symbols, phase, noise=3.0, drift=0.0):
    received = []
    for index, (real, imag) in enumerate(symbols):
        angle = 2.0 * math.pi * (phase + drift * index) / TURN
        c, s = math.cos(angle), math.sin(angle)
        out_real = round(real * c - imag * s + rng.gauss(0.0, noise))
        out_imag = round(real * s + imag * c + rng.gauss(0.0, noise))
        received.append((max(-128, min(127, out_real)), max(-128, min(127, out_imag))))
    return received


def quarter_turn(symbol, count):
    real, imag = symbol
    for _ in range(count % 4):
        real, imag = -imag, real
    return real, imag


def slice_symbol(symbol):
    return tuple(min(LEVELS, key=lambda level: abs(level - part)) for part in symbol)


def symbol_errors(transmitted, results):
    """Fewest decision errors over the four quarter-turn rotations."""
    counts = []
    for rotation in range(4):
        errors = 0
        for word, result in enumerate(results):
            for lane, symbol in enumerate(result.output):
                expected = quarter_turn(transmitted[32 * word + lane], rotation)
                errors += slice_symbol(symbol) != expected
        counts.append(errors)
    return min(counts)


def run_stream(rng, phase, words=48, noise=3.0, drift=0.0, step=6, phases=3):
    transmitted = random_qam(rng, 32 * words)
    received = channel(rng, transmitted, phase, noise, drift)
    stream = [received[32 * i:32 * i + 32] for i in range(words)]
    results = CprModel(phases).run(stream, [Settings(step=step)] * words)
    return transmitted, results


# Rounding

def test_round_even_ties():
    assert round_even(3 * 64, 7) == 2
    assert round_even(64, 7) == 0
    assert round_even(-64, 7) == 0
    assert round_even(-192, 7) == -2
    assert round_even(65, 7) == 1


# Tables

def test_search_angles_match_applied_rotation():
    for step in range(STEP_MIN, STEP_MAX + 1):
        for m in range(-3, 3):
            exact = math.atan(m * 2.0 ** -step) * TURN / (2.0 * math.pi)
            assert abs(search_angle(step, m) - exact) <= 0.5


def test_search_gain_below_one_lsb():
    outer = math.hypot(96, 96)
    for phases in range(3, 7):
        for step in range(STEP_MIN, STEP_MAX + 1):
            for m in phase_list(phases):
                gain = math.sqrt(1.0 + (m * 2.0 ** -step) ** 2)
                assert outer * (gain - 1.0) < 1.0


def test_sincos_error():
    for angle in range(TURN):
        c, s = sincos(angle)
        assert abs(c - 128 * math.cos(2 * math.pi * angle / TURN)) <= 1.0
        assert abs(s - 128 * math.sin(2 * math.pi * angle / TURN)) <= 1.0


def test_cordic_error():
    rng = random.Random(3)
    for _ in range(2000):
        x = rng.randint(-2 ** 20, 2 ** 20)
        y = rng.randint(-2 ** 20, 2 ** 20)
        if abs(x) + abs(y) < 1000:
            continue
        exact = math.atan2(y, x) * TURN / (2 * math.pi) % TURN
        error = (cordic_angle(x, y) - exact + TURN / 2) % TURN - TURN / 2
        assert abs(error) <= 1.0


def test_pack_roundtrip():
    rng = random.Random(4)
    lanes = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(32)]
    assert unpack_word(pack_word(lanes)) == lanes


# Phase removal, judged against the transmitted symbols

@pytest.mark.parametrize("phase", [0, 100, 141, 300, 700, 1100, 2500, -141])
def test_known_phase_is_removed(phase):
    rng = random.Random(phase + 10)
    transmitted, results = run_stream(rng, phase)
    assert symbol_errors(transmitted, results) == 0
    assert sum(result.slips for result in results) == 0


@pytest.mark.parametrize("step", [STEP_MIN, STEP_MAX])
def test_phase_removed_at_step_limits(step):
    rng = random.Random(step)
    transmitted, results = run_stream(rng, 141, step=step)
    assert symbol_errors(transmitted, results) == 0


def test_search_sign_residual():
    # Seed 100 against a true phase of 141 leaves +41; the total must land near 141, not 59
    rng = random.Random(7)
    symbols = random_qam(rng, 4)
    received = channel(rng, symbols, 141, noise=0.0)
    derotated = [derotate(symbol, 100) for symbol in received]
    from cpr_model import search, refinement
    m, rotated, decisions = search(derotated, 4 + 1, 4)
    total = (100 - search_angle(5, m) + refinement(rotated, decisions)) % TURN
    assert abs(total - 141) <= 8


def test_slow_drift_counts_no_slip():
    rng = random.Random(11)
    transmitted, results = run_stream(rng, 1000, words=64, drift=0.05)
    assert sum(result.slips for result in results) == 0
    assert symbol_errors(transmitted, results) == 0


# Unwrap rules

def test_unwrap_first_valid_tile_uses_carried_seed():
    unwrap = Unwrap()
    unwrap.carried = 1000
    unwrap.carried_valid = 1
    seeds, slips = unwrap.word([(0, 0), (1, 10)] + [(1, 12)] * 6)
    assert seeds[0] == 1000
    assert seeds[1] == 1034
    assert seeds[7] == 1036
    assert slips == 0


def test_unwrap_first_seed_after_reset_counts_no_slip():
    for raw in (257, 400, 767):
        unwrap = Unwrap()
        seeds, slips = unwrap.word([(1, raw)] * 8)
        assert seeds == [raw] * 8
        assert slips == 0


def test_unwrap_empty_tiles_before_first_seed_get_carried():
    unwrap = Unwrap()
    seeds, _ = unwrap.word([(0, 0), (0, 0), (1, 300)] + [(1, 300)] * 5)
    assert seeds[:2] == [0, 0]
    assert seeds[2] == 300


def test_unwrap_ambiguous_seed_counts_slip():
    unwrap = Unwrap()
    seeds, slips = unwrap.word([(1, 0), (1, 300)] + [(1, 300)] * 6)
    assert slips == 1
    assert seeds[1] == 300


def test_unwrap_empty_window_next_to_wrap():
    unwrap = Unwrap()
    # Seeds +500 and -510 (514 as a raw seed) around an empty window stay in one quarter
    seeds, slips = unwrap.word([(1, 500), (0, 0), (1, 514)] + [(1, 514)] * 5)
    assert seeds[1] == 500
    assert seeds[2] == 514
    assert slips == 0


def test_unwrap_zero_phase_alternation_counts_nothing():
    unwrap = Unwrap()
    total = 0
    for word in range(20):
        raws = [(1, 3 if (word + tile) % 2 else 1022) for tile in range(8)]
        _, slips = unwrap.word(raws)
        total += slips
    assert total == 0
