# ==============================================================================
# tx_encoder.py : PRBS, trellis encoder, PAM16 mapper and precoder
# ==============================================================================

import numpy as np

from .ops import rnd, wrap

MODE_IDLE = 0
MODE_TRAINING = 1
MODE_DATA = 2

PRECODER_TAPS = 96
TRAINING_SAMPLE = 1024
LEVEL_STEP = 128


# ------------------------------------------------------------------------------
# 15-bit PRBS, x^15 + x^14 + 1
# ------------------------------------------------------------------------------
class Prbs15:
    def __init__(self, seed=0x7FFF):
        self.state = seed & 0x7FFF
        if self.state == 0:
            raise ValueError("PRBS seed must be nonzero")

    def next_bit(self):
        bit = ((self.state >> 14) ^ (self.state >> 13)) & 1
        self.state = ((self.state << 1) | bit) & 0x7FFF
        return bit

    def bits(self, count):
        return [self.next_bit() for _ in range(count)]


def payload_triplets(prbs, count):
    triplets = []
    for _ in range(count):
        b2 = prbs.next_bit()
        b1 = prbs.next_bit()
        b0 = prbs.next_bit()
        triplets.append((b2 << 2) | (b1 << 1) | b0)
    return triplets


# ------------------------------------------------------------------------------
# Payload scrambler, x^23 + x^18 + 1
# ------------------------------------------------------------------------------
SCRAMBLER_BITS = 23
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1


class Scrambler:
    """history bit 0 is the newest line bit s[t-1]. The bits of a triplet
    are taken b2 first."""

    def __init__(self, history=SCRAMBLER_MASK):
        self.history = history & SCRAMBLER_MASK

    def _line_bit(self, bit):
        return bit ^ ((self.history >> 17) & 1) ^ ((self.history >> 22) & 1)

    def scramble(self, triplet):
        line = 0
        for position in (2, 1, 0):
            bit = self._line_bit((triplet >> position) & 1)
            self.history = ((self.history << 1) | bit) & SCRAMBLER_MASK
            line |= bit << position
        return line


class Descrambler(Scrambler):
    """Starts from an all-zero history, as after reset, and is in step after
    23 line bits whatever its start."""

    def __init__(self, history=0):
        super().__init__(history)

    def descramble(self, line):
        triplet = 0
        for position in (2, 1, 0):
            bit = (line >> position) & 1
            triplet |= self._line_bit(bit) << position
            self.history = ((self.history << 1) | bit) & SCRAMBLER_MASK
        return triplet


# ------------------------------------------------------------------------------
# Trellis code and mapping
# ------------------------------------------------------------------------------
def trellis_next(state, b0):
    s0 = state & 1
    s1 = (state >> 1) & 1
    s2 = (state >> 2) & 1
    s3 = (state >> 3) & 1
    return (s0 << 3) | (s3 << 2) | ((s2 ^ b0) << 1) | (s1 ^ s0)


def trellis_parity(state):
    return state & 1


class TrellisEncoder:
    def __init__(self):
        self.state = 0

    def reset(self):
        self.state = 0

    def encode(self, triplet):
        b0 = triplet & 1
        upper = (triplet >> 1) & 3
        parity = trellis_parity(self.state)
        subset = 2 * parity + b0
        self.state = trellis_next(self.state, b0)
        return 4 * upper + subset


def level_amplitude(level_index):
    return 2 * level_index - 15


# ------------------------------------------------------------------------------
# Tomlinson-Harashima precoder
# ------------------------------------------------------------------------------
class Precoder:
    def __init__(self, taps=None):
        self.taps = np.zeros(PRECODER_TAPS, dtype=np.int64)
        if taps is not None:
            self.taps[:len(taps)] = taps
        self.history = np.zeros(PRECODER_TAPS, dtype=np.int64)

    def feedback(self):
        return rnd(int(np.dot(self.taps, self.history)), 22)

    def push(self, sample):
        self.history = np.roll(self.history, 1)
        self.history[0] = sample

    def precode(self, amplitude):
        return wrap(LEVEL_STEP * amplitude - self.feedback(), 12)


# ------------------------------------------------------------------------------
# Span transmitter
# ------------------------------------------------------------------------------
class Transmitter:
    """One sample per symbol, made at the end of a symbol for the next one
    with the mode of the current one. The precoder history holds the DAC
    samples: the training samples before data starts, and 0 for every idle
    symbol and for the first symbol after idle. The sample made in the last
    symbol before idle is never sent and leaves the history when idle
    starts. The scrambler starts with all ones and keeps its state across
    modes."""

    def __init__(self, precoder_taps=None, training_seed=0x7FFF):
        self.training_seed = training_seed
        self.prbs = Prbs15(training_seed)
        self.encoder = TrellisEncoder()
        self.precoder = Precoder(precoder_taps)
        self.scrambler = Scrambler()
        self.mode = MODE_IDLE
        self.last_level = None

    def set_mode(self, mode):
        if mode == MODE_IDLE and self.mode != MODE_IDLE:
            self.precoder.history[0] = 0
        if mode == MODE_TRAINING and self.mode != MODE_TRAINING:
            self.prbs = Prbs15(self.training_seed)
        if mode == MODE_DATA and self.mode != MODE_DATA:
            self.encoder.reset()
        self.mode = mode

    def next_sample(self, triplet=None):
        self.last_level = None
        if self.mode == MODE_TRAINING:
            sample = TRAINING_SAMPLE if self.prbs.next_bit() else -TRAINING_SAMPLE
        elif self.mode == MODE_DATA:
            # fill is sent as triplet 000
            line = self.scrambler.scramble(0 if triplet is None else triplet)
            level_index = self.encoder.encode(line)
            self.last_level = level_index
            sample = self.precoder.precode(level_amplitude(level_index))
        else:
            sample = 0
        self.precoder.push(sample)
        return sample
