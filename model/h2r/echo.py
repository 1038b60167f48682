# ==============================================================================
# echo.py : two-lane polyphase echo canceller with delayed update
# ==============================================================================

import numpy as np

from .ops import asr, rnd, sat, sat_array, sgn

LANES = 2
LANE_TAPS = 96
TAPS = LANES * LANE_TAPS


class EchoCanceller:
    """Taps h[p][k] for phase p and k = 0 to 191. The sweep of slot p at
    symbol n sums with the taps as read and writes back each tap with the
    error of slot p at symbol n - 1. The sign of x[n-1-k] comes from tap
    k + 1 of the same sweep, except for the last tap of each lane, which
    uses a register loaded after the slot 1 sweep."""

    def __init__(self, mu_echo=8, last_tap_from_previous_sweep=False):
        self.taps = np.zeros((2, TAPS), dtype=np.int64)
        self.history = np.zeros(TAPS + 1, dtype=np.int64)
        self.mu_echo = mu_echo
        self.last_sign = np.ones(LANES, dtype=np.int64)
        self.previous_error = [None, None]
        # Alternative schedule, kept to show why the register is loaded
        # after slot 1 only
        self.last_tap_from_previous_sweep = last_tap_from_previous_sweep

    def push_sample(self, sample):
        # history[k] is x[n-k] after the sample of symbol n is pushed
        self.history[1:] = self.history[:-1]
        self.history[0] = sample

    def sweep(self, phase, received, adapt, fresh):
        window = self.history[:TAPS]
        estimate = sat(rnd(int(np.dot(self.taps[phase], window)), 18), 16)

        previous = self.previous_error[phase]
        if adapt and previous is not None:
            step = asr(64 * previous, self.mu_echo)
            signs = np.where(self.history[1:TAPS + 1] >= 0, 1, -1)
            for lane in range(LANES):
                signs[lane * LANE_TAPS + LANE_TAPS - 1] = self.last_sign[lane]
            self.taps[phase] = sat_array(self.taps[phase] + signs * step, 24)

        if self.last_tap_from_previous_sweep or phase == 1:
            for lane in range(LANES):
                self.last_sign[lane] = sgn(int(window[lane * LANE_TAPS + LANE_TAPS - 1]))

        error = sat(received - estimate, 16)
        self.previous_error[phase] = error if fresh else None
        return error
