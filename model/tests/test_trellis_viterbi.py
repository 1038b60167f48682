# ==============================================================================
# test_trellis_viterbi.py : encoder, mapper and Viterbi decoder
# ==============================================================================

import numpy as np

from h2r.tx_encoder import (Prbs15, TrellisEncoder, level_amplitude,
                            payload_triplets, trellis_next)
from h2r.viterbi import DEPTH, LEVEL, Viterbi
from h2r.ops import wrap


def encode(triplets):
    encoder = TrellisEncoder()
    return [encoder.encode(triplet) for triplet in triplets]


def decode(values):
    # the first 16 triplets come from the reset survivor memory
    decoder = Viterbi()
    return [decoder.decode(value) for value in values][DEPTH:]


def test_state_successors_and_predecessors():
    predecessors = {state: [] for state in range(16)}
    for state in range(16):
        successors = {trellis_next(state, b0) for b0 in range(2)}
        assert len(successors) == 2
        for b0 in range(2):
            predecessors[trellis_next(state, b0)].append((state, b0))
    for state, entries in predecessors.items():
        assert len(entries) == 2
        (first, first_b0), (second, second_b0) = entries
        assert first ^ second == 0b0100
        assert first_b0 != second_b0


def test_prbs_period():
    prbs = Prbs15()
    start = prbs.state
    for step in range(1, 40000):
        prbs.next_bit()
        if prbs.state == start:
            break
    assert step == 32767


def test_mapper_amplitudes():
    assert level_amplitude(0) == -15
    assert level_amplitude(15) == 15
    levels = encode(range(8))
    assert all(0 <= level <= 15 for level in levels)


def test_noiseless_decode_is_error_free():
    payload = payload_triplets(Prbs15(0x2345), 3000)
    values = [level_amplitude(level) * LEVEL for level in encode(payload)]
    decided = decode(values)
    assert len(decided) == len(payload) - DEPTH
    assert decided == payload[:len(decided)]


def test_folded_levels_decode_error_free():
    # Precoded levels arrive shifted by whole 32-level periods and folded
    generator = np.random.default_rng(7)
    payload = payload_triplets(Prbs15(0x0F0F), 3000)
    values = []
    for level in encode(payload):
        period = int(generator.integers(-3, 4)) * 65536
        values.append(wrap(level_amplitude(level) * LEVEL + period, 16))
    assert decode(values) == payload[:len(payload) - DEPTH]


def test_coding_gain_on_noisy_levels():
    generator = np.random.default_rng(11)
    payload = payload_triplets(Prbs15(0x1357), 4000)
    levels = encode(payload)
    noise = generator.normal(0.0, 900.0, len(levels))
    values = [wrap(int(round(level_amplitude(level) * LEVEL + extra)), 16)
              for level, extra in zip(levels, noise)]
    slicer = [(2 * (value >> 12) + 1 + 15) // 2 for value in values]
    slicer_errors = sum(a != b for a, b in zip(slicer, levels))
    decided = decode(values)
    triplet_errors = sum(a != b for a, b in zip(decided, payload))
    assert slicer_errors > 20
    assert triplet_errors <= slicer_errors // 20
