# ==============================================================================
# test_rate_conv.py : Farrow interpolator and fill loop
# ==============================================================================

import numpy as np

from h2r.rate_conv import (FRACTION_BITS, INTEGRATOR_LIMIT, NOMINAL_FREQ,
                           RateConverter, farrow)

TOLERANCE = 1.5


def lagrange(a, b, c, d, mu):
    value = (-mu * (mu - 1) * (mu - 2) / 6 * a
             + (mu + 1) * (mu - 1) * (mu - 2) / 2 * b
             - (mu + 1) * mu * (mu - 2) / 2 * c
             + (mu + 1) * mu * (mu - 1) / 6 * d)
    return min(max(value, -32768.0), 32767.0)


def worst_error(interpolator, count=20000):
    generator = np.random.default_rng(5)
    worst = 0.0
    for _ in range(count):
        a, b, c, d = (int(value) for value in generator.integers(-16000, 16000, 4))
        m = int(generator.integers(0, 4096))
        worst = max(worst, abs(interpolator(a, b, c, d, m) - lagrange(a, b, c, d, m / 4096.0)))
    return worst


def test_farrow_matches_lagrange():
    assert worst_error(farrow) <= TOLERANCE


def test_linear_interpolator_is_rejected():
    def linear(a, b, c, d, m):
        return b + ((c - b) * m >> 12)
    assert worst_error(linear, 2000) > 100 * TOLERANCE


def test_farrow_end_points_and_saturation():
    assert farrow(-7, 1234, 99, 5, 0) == 1234
    assert farrow(32767, 32767, 32767, 32767, 2048) == 32767
    assert farrow(-32768, -32768, -32768, -32768, 4095) == -32768
    assert farrow(-32768, 32767, 32767, -32768, 2048) == 32767


def run_fill_loop(ppm, slots=20000, dropped=()):
    converter = RateConverter()
    cycles_per_sample = 115.88e6 / 2.048e6 / (1.0 + ppm * 1e-6)
    sample = 0
    margins, errors, freqs = [], [], []
    for slot in range(slots):
        cycle = slot * 112
        while int(sample * cycles_per_sample + 40) + 1 < cycle:
            if sample not in dropped:
                converter.write(0, int(sample * cycles_per_sample + 40) + 1)
            sample += 1
        converter.slot(cycle)
        if converter.fresh:
            integer = ((converter.position - converter.freq) & 0xFFFFFFFF) >> FRACTION_BITS
            margins.append((converter.write_address - integer) % 256)
            errors.append(converter.last_error / float(1 << FRACTION_BITS))
        freqs.append(converter.freq)
    return np.array(margins), np.array(errors), np.array(freqs)


def test_fill_loop_locks_over_range():
    for ppm in (-1000.0, 0.0, 1000.0):
        margins, errors, freqs = run_fill_loop(ppm)
        # sample d at i + 2 is written before every read
        assert margins.min() >= 3
        assert np.abs(errors[5000:]).max() < 0.1
        ratio = freqs[5000:].mean() / NOMINAL_FREQ - 1.0
        assert abs(ratio * 1e6 - ppm) < 5.0


def test_fill_loop_integrator_limit():
    # Past 3,947 ppm the integrator is limited and the lag takes a static error
    _, errors, freqs = run_fill_loop(4500.0, 8000)
    expected = (4500e-6 * NOMINAL_FREQ - (INTEGRATOR_LIMIT >> 8)) * 64 / float(1 << FRACTION_BITS)
    assert abs(errors[4000:].mean() - expected) < 0.01


def test_slot_before_fresh_gives_zero():
    # Words from before the start hold an old signal, which must not leave
    # the converter again
    converter = RateConverter()
    cycles_per_sample = 115.88e6 / 2.048e6
    for sample in range(300):
        converter.write(12000, int(sample * cycles_per_sample) + 1)
    sample = 300
    values = []
    for slot in range(2, 12):
        cycle = int(300 * cycles_per_sample) + slot * 112
        while int(sample * cycles_per_sample) + 1 < cycle:
            converter.write(-5000, int(sample * cycles_per_sample) + 1)
            sample += 1
        values.append(converter.slot(cycle))
    assert values[0] == (0, False)
    assert all(value == 0 for value, fresh in values if not fresh)
    assert all(value == -5000 for value, fresh in values if fresh)
    assert sum(fresh for _, fresh in values) >= 7


def test_dropped_samples_keep_reads_behind_writes():
    # One sample in eight is lost for 400 samples from lock, at several phases
    # of the drops against the slot grid
    for first in (4000, 4001, 4003, 4006):
        dropped = set(range(first, first + 400, 8))
        margins, errors, _ = run_fill_loop(700.0, 3000, dropped)
        # the newest read i + 2 stays at or below w - 1
        assert margins.min() >= 3
        # pos is recentered back by at most the lost samples in all, and the
        # lag returns to the window
        settled = errors[1000:]
        assert np.abs(settled[np.abs(settled) >= 0.5]).sum() <= len(dropped) + 0.5
        assert np.abs(errors[-500:]).max() < 0.1


def test_sample_dropped_before_fresh_keeps_reads_behind_writes():
    # A sample lost in the first slots after the start moves W back before
    # the loop may track, so the lag is corrected by a recenter
    cycles_per_sample = 115.88e6 / 2.048e6
    for latency in range(0, 112, 8):
        for first in range(4):
            converter = RateConverter()
            sample = 0
            for slot in range(20):
                cycle = slot * 112
                while int(sample * cycles_per_sample + latency) + 1 < cycle:
                    if sample != first:
                        converter.write(0, int(sample * cycles_per_sample + latency) + 1)
                    sample += 1
                converter.slot(cycle)
                if converter.fresh:
                    integer = ((converter.position - converter.freq) & 0xFFFFFFFF) >> FRACTION_BITS
                    assert (converter.write_address - integer) % 256 >= 3


def test_late_stream_is_recentered_in_full():
    # A frame restart delays the stream by 0.75 samples (42 cycles) with no
    # sample lost. A lag taken in the last cycles of that gap is short of
    # -0.75 but outside the window, so the recenter is finished in the next
    # slot, and f stays at its tracked value.
    cycles_per_sample = 115.88e6 / 2.048e6
    first = 4000
    last_regular = (first - 1) * cycles_per_sample
    for gap_cycle in range(60, 100, 3):
        # latency that puts slot cycle 0 of slot 2,021 gap_cycle cycles
        # after the last regular write
        latency = 2021 * 112 - gap_cycle - 1 - last_regular
        converter = RateConverter()
        sample = 0
        freqs, errors = [], []
        for slot in range(2200):
            cycle = slot * 112
            while True:
                late = 0.75 * cycles_per_sample if sample >= first else 0.0
                write_cycle = int(sample * cycles_per_sample + late + latency) + 1
                if write_cycle >= cycle:
                    break
                converter.write(0, write_cycle)
                sample += 1
            converter.slot(cycle)
            freqs.append(converter.freq)
            errors.append(converter.last_error / float(1 << FRACTION_BITS))
        assert -0.76 < min(errors[2015:2025]) < -0.05
        assert np.abs(np.array(freqs[2023:]) / NOMINAL_FREQ - 1.0).max() < 2e-4
        assert np.abs(errors[2030:]).max() < 0.05
