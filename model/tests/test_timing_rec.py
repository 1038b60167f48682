# ==============================================================================
# test_timing_rec.py : timing recovery interpolator and NCO
# ==============================================================================

from h2r.timing_rec import ONE, TimingRecovery


def run(freq, inputs):
    timing = TimingRecovery()
    timing.freq = freq
    counts, outputs = [], []
    for value in inputs:
        produced = timing.push(value)
        counts.append(len(produced))
        outputs.extend(produced)
    return counts, outputs


def test_nominal_rate_gives_one_output_per_slot():
    counts, outputs = run(ONE, [100] * 50)
    assert counts == [1] * 50
    assert [half for _, half in outputs[:4]] == [0, 1, 0, 1]


def test_fast_far_end_gives_two_outputs_in_some_slots():
    # freq below one input period when the far end is fast
    counts, _ = run(ONE - (1 << 15), [0] * 2000)
    assert max(counts) == 2 and min(counts) == 1
    assert abs(sum(counts) - 2000 * ONE / (ONE - (1 << 15))) < 2


def test_slow_far_end_skips_slots():
    counts, _ = run(ONE + (1 << 15), [0] * 2000)
    assert min(counts) == 0 and max(counts) == 1


def test_ramp_is_interpolated_exactly():
    timing = TimingRecovery()
    timing.freq = ONE + 12345
    ramp = [64 * index for index in range(400)]
    for index, value in enumerate(ramp):
        before = timing.phase
        for sample, _ in timing.push(value):
            # instant between b and c of the window
            expected = 64 * (index - 2) + 64 * ((before >> 12) & 0xFFF) / 4096.0
            if index >= 3:
                assert abs(sample - expected) <= 1.5
            before += timing.freq
