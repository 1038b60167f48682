# ==============================================================================
# dfe_slicer.py : 96-tap training DFE, 2-PAM slicer and modulo slicer
# ==============================================================================

import numpy as np

from .ops import asr, rnd, sat, sat_array, wrap

TAPS = 96
TRAINING_LEVEL = 16384
LEVEL = 2048
PLAUSIBLE_LOW = 8192
PLAUSIBLE_HIGH = 24576


class DfeSlicer:
    """taps[k - 1] holds D_k, and decisions[k - 1] holds d[m-k] while
    symbol m is sliced. decisions[96] is d[m-97], which the delayed update
    of tap 96 uses."""

    def __init__(self, mu_dfe=12, training_gate=True, ffe_gate=True):
        self.taps = np.zeros(TAPS, dtype=np.int64)
        self.decisions = np.ones(TAPS + 1, dtype=np.int64)
        self.mu_dfe = mu_dfe
        self.training_gate = training_gate
        self.ffe_gate = ffe_gate
        self.previous_error = None
        self.plausible = True

    def training(self, q, adapt):
        feedback = rnd(int(np.dot(self.taps, self.decisions[:TAPS])), 8)
        if adapt and self.previous_error is not None:
            delta = asr(4096 * self.previous_error, self.mu_dfe)
            self.taps = sat_array(self.taps + self.decisions[1:] * delta, 24)
        value = sat(q - feedback, 16)
        decision = 1 if value >= 0 else -1
        error = value - TRAINING_LEVEL * decision

        # A symbol off the 2-PAM levels leaves the next FFE and DFE sweeps
        # without an update, as if no error were held. The FFE output must
        # reach half a level as well, so that the DFE's own feedback cannot
        # hold u near a level on a silent line.
        on_level = PLAUSIBLE_LOW <= abs(value) <= PLAUSIBLE_HIGH
        ffe_level = abs(q) >= PLAUSIBLE_LOW or not self.ffe_gate
        self.plausible = not self.training_gate or (on_level and ffe_level)
        self.previous_error = error if self.plausible else None
        self.decisions[1:] = self.decisions[:-1]
        self.decisions[0] = decision
        return value, TRAINING_LEVEL * decision, error

    def data(self, q):
        folded = wrap(q, 16)
        self.plausible = True
        decision = (2 * asr(folded, 12) + 1) * LEVEL
        return folded, decision, folded - decision
