# ==============================================================================
# timing_rec.py : far-end grid interpolator, timing detector and loop
# ==============================================================================

from collections import deque

from .ops import asr
from .rate_conv import farrow

ONE = 1 << 24
FREQ_RANGE = 1 << 15
KICK_LIMIT = 1 << 20
LOOP_DELAY = 3
EMPTY = None
# holdover average over about 2^8 on-time outputs
HOLDOVER_SHIFT = 8


class TimingRecovery:
    """freq is the output period in input periods (8.24), so a fast far end
    gives freq below 2^24. The detector output of far-end symbol m is
    applied at on-time output m + 3. An empty entry sets freq to the
    holdover, the average of the tracked freq."""

    def __init__(self, loop_kp=4, loop_ki=6):
        self.window = [0, 0, 0, 0]
        self.phase = 0
        self.freq = ONE
        self.holdover_sum = 0
        self.half = 0
        self.loop_kp = loop_kp
        self.loop_ki = loop_ki
        self.queue = deque([EMPTY] * LOOP_DELAY)
        self.previous_value = 0
        self.previous_level = 0
        self.fresh = False

    def _loop(self):
        tau = self.queue.popleft() if self.queue else EMPTY
        if tau is EMPTY:
            # this output still advances by the old freq, the next ones by
            # the holdover
            advance = self.freq
            self.freq = ONE + self.holdover
            return advance
        freq = self.freq + asr(tau * 16, self.loop_ki)
        self.freq = min(max(freq, ONE - FREQ_RANGE), ONE + FREQ_RANGE)
        self.holdover_sum += self.freq - ONE - self.holdover
        kick = min(max(asr(tau * 512, self.loop_kp), -KICK_LIMIT), KICK_LIMIT)
        return self.freq + kick

    def push(self, sample, fresh=True):
        self.window = self.window[1:] + [sample]
        self.fresh = fresh
        a, b, c, d = self.window
        outputs = []
        while self.phase < ONE:
            m = (self.phase >> 12) & 0xFFF
            outputs.append((farrow(a, b, c, d, m), self.half))
            advance = self._loop() if self.half == 0 else self.freq
            self.phase += advance
            self.half ^= 1
        self.phase -= ONE
        return outputs

    def detect(self, value, decision, fresh=True):
        level = asr(decision, 11)
        tau = asr(value * self.previous_level - self.previous_value * level, 3)
        self.previous_value = value
        self.previous_level = level
        self.queue.append(tau if fresh else EMPTY)
        return tau

    @property
    def holdover(self):
        return asr(self.holdover_sum, HOLDOVER_SHIFT)

    @property
    def timing_freq(self):
        return self.freq
