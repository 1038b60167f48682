# ==============================================================================
# test_scrambler.py : payload scrambler and descrambler
# ==============================================================================

import numpy as np

from h2r.tx_encoder import (MODE_DATA, Descrambler, Prbs15, Scrambler,
                            Transmitter, payload_triplets)

TRIPLETS = 3000


def bits(triplets):
    return [(triplet >> position) & 1 for triplet in triplets for position in (2, 1, 0)]


class WrongTapDescrambler(Descrambler):
    def _line_bit(self, bit):
        return bit ^ ((self.history >> 16) & 1) ^ ((self.history >> 22) & 1)


def line_of(payload):
    scrambler = Scrambler()
    return [scrambler.scramble(triplet) for triplet in payload]


def start_states():
    generator = np.random.default_rng(23)
    return [0, (1 << 23) - 1, 1] + [int(value) for value in generator.integers(0, 1 << 23, 20)]


def test_descrambler_locks_within_23_bits():
    payload = payload_triplets(Prbs15(0x2B1D), TRIPLETS)
    line = line_of(payload)
    for state in start_states():
        descrambler = Descrambler(state)
        recovered = [descrambler.descramble(triplet) for triplet in line]
        assert bits(recovered)[23:] == bits(payload)[23:], hex(state)


def test_wrong_descrambler_tap_fails():
    payload = payload_triplets(Prbs15(0x2B1D), TRIPLETS)
    descrambler = WrongTapDescrambler()
    recovered = [descrambler.descramble(triplet) for triplet in line_of(payload)]
    assert sum(a != b for a, b in zip(recovered, payload)) > TRIPLETS // 2


def fill_samples(scrambled=True):
    transmitter = Transmitter()
    transmitter.set_mode(MODE_DATA)
    if not scrambled:
        transmitter.scrambler.scramble = lambda triplet: triplet
    return np.array([transmitter.next_sample() for _ in range(TRIPLETS)], dtype=np.float64)


def test_fill_gives_balanced_line():
    samples = fill_samples()
    assert abs(np.mean(samples > 0) - 0.5) < 0.03
    assert abs(np.mean(samples)) < 0.03 * np.sqrt(np.mean(samples ** 2))


def test_unscrambled_fill_is_one_sided():
    # Levels 0 and 2 only, the bias that the scrambler removes
    samples = fill_samples(scrambled=False)
    assert np.all(samples < 0)
