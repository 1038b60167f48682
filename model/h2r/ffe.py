# ==============================================================================
# ffe.py : 32-tap T/2 feed-forward equalizer with delayed LMS
# ==============================================================================

import numpy as np

from .ops import rnd, sat, sat_array

TAPS = 32
LINE = TAPS + 2
CURSOR = 8
CURSOR_GAIN = 0x200000


class Ffe:
    """line[0] is the newest T/2 sample. A far-end symbol starts after the
    push of its on-time sample, and its sweep writes back the update made
    from the error of the previous symbol and the line as it was then,
    which is line[j + 2] now."""

    def __init__(self, mu_ffe=10):
        self.taps = np.zeros(TAPS, dtype=np.int64)
        self.taps[CURSOR] = CURSOR_GAIN
        self.line = np.zeros(LINE, dtype=np.int64)
        self.mu_ffe = mu_ffe
        self.previous_error = None

    def push(self, sample):
        self.line[1:] = self.line[:-1]
        self.line[0] = sample

    def sweep(self, adapt):
        accumulator = int(np.dot(self.taps >> 8, self.line[:TAPS]))
        output = sat(rnd(accumulator, 11), 20)
        if adapt and self.previous_error is not None:
            gain = sat(rnd(self.previous_error, 4), 12)
            steps = (16 * gain * (self.line[2:TAPS + 2] >> 4)) >> self.mu_ffe
            self.taps = sat_array(self.taps - steps, 24)
        return output

    def set_error(self, error):
        self.previous_error = error
