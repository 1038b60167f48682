# ==============================================================================
# rate_conv.py : ADC buffer, cubic Farrow interpolator and fill loop
# ==============================================================================

from .ops import asr, rnd, sat, wrap

BUFFER_WORDS = 256
NOMINAL_FREQ = 33209274
FRACTION_BITS = 24
TARGET_LAG = 0x03800000
WINDOW = 1 << 23
SAMPLE_PER_CYCLE = 296512
# elapsed stops at one sample interval, and at 255 through a hold
ELAPSED_SAMPLE = 56
ELAPSED_HOLD = 255
INTEGRATOR_LIMIT = 1 << 25


def farrow(a, b, c, d, m):
    t3 = -a + 3 * b - 3 * c + d
    t2 = 3 * a - 6 * b + 3 * c
    t1 = -2 * a - 3 * b + 6 * c - d
    h = t3
    h = t2 + asr(h * m, 12)
    h = t1 + asr(h * m, 12)
    h = 6 * b + asr(h * m, 12)
    return sat(rnd(10923 * h, 16), 16)


class RateConverter:
    """write() takes the core cycle of the u_rcbuf write (the cycle after
    adc_valid) and slot() the cycle of slot cycle 0, where the lag is
    measured."""

    def __init__(self, rc_shift=0):
        self.buffer = [0] * BUFFER_WORDS
        self.write_address = 0
        self.last_write = None
        self.position = 0
        self.freq = NOMINAL_FREQ
        self.integrator = 0
        self.rc_shift = rc_shift
        self.first_new = 0
        self.fresh = False
        self.started = False
        self.recenter_due = False
        self.last_error = 0

    def write(self, sample, cycle):
        self.buffer[self.write_address] = sample
        self.write_address = (self.write_address + 1) % BUFFER_WORDS
        self.last_write = cycle

    def write_position(self, cycle, limit=ELAPSED_SAMPLE):
        if self.last_write is None:
            elapsed = limit
        else:
            elapsed = min(limit, cycle - self.last_write - 1)
        return ((self.write_address << FRACTION_BITS) + SAMPLE_PER_CYCLE * elapsed) & 0xFFFFFFFF

    def lag_error(self, cycle):
        return wrap(self.write_position(cycle) - self.position - TARGET_LAG, 32)

    def stalled(self, cycle):
        return self.last_write is None or cycle - self.last_write - 1 >= ELAPSED_SAMPLE

    def slot(self, cycle):
        error = self.lag_error(cycle)
        self.last_error = error
        base = NOMINAL_FREQ + asr(self.integrator, 8)

        # fill loop, with a recenter made on a lag taken at the elapsed
        # limit finished in the next slot whose W has moved again
        shift = self.rc_shift
        stalled = self.stalled(cycle)
        finish = self.recenter_due and not stalled
        recentered = True
        if not self.started:
            self.position = (self.position + error) & 0xFFFFFFFF
            self.first_new = self.write_address
            self.fresh = False
            self.started = True
        elif not -WINDOW <= error < WINDOW or finish:
            self.position = (self.position + error) & 0xFFFFFFFF
            self.freq = base
        elif self.fresh:
            recentered = False
            self.freq = base + rnd(error, 6 + shift)
            self.integrator += rnd(error, 6 + 2 * shift)
            self.integrator = max(-INTEGRATOR_LIMIT, min(INTEGRATOR_LIMIT, self.integrator))
        else:
            recentered = False
            self.freq = base
        self.recenter_due = stalled and (recentered or self.recenter_due)

        integer = self.position >> FRACTION_BITS
        m = (self.position >> (FRACTION_BITS - 12)) & 0xFFF
        if not self.fresh and (integer - 1 - self.first_new) % BUFFER_WORDS < 128:
            self.fresh = True
        self.position = (self.position + self.freq) & 0xFFFFFFFF

        a = self.buffer[(integer - 1) % BUFFER_WORDS]
        b = self.buffer[integer % BUFFER_WORDS]
        c = self.buffer[(integer + 1) % BUFFER_WORDS]
        d = self.buffer[(integer + 2) % BUFFER_WORDS]
        # a slot that is not fresh gives 0, so no old sample is decoded again
        if not self.fresh:
            return 0, False
        return farrow(a, b, c, d, m), True
