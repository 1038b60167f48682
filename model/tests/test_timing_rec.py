# ==============================================================================
# test_timing_rec.py : timing recovery interpolator and NCO
# ==============================================================================

from h2r.timing_rec import EMPTY, HOLDOVER_SHIFT, ONE, TimingRecovery


def settled(freq):
    # a loop that has tracked freq long enough for its holdover to match
    timing = TimingRecovery()
    timing.freq = freq
    timing.holdover_sum = (freq - ONE) << HOLDOVER_SHIFT
    return timing


def run(freq, inputs):
    timing = settled(freq)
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
    timing = settled(ONE + 12345)
    ramp = [64 * index for index in range(400)]
    for index, value in enumerate(ramp):
        before = timing.phase
        for sample, _ in timing.push(value):
            # instant between b and c of the window
            expected = 64 * (index - 2) + 64 * ((before >> 12) & 0xFFF) / 4096.0
            if index >= 3:
                assert abs(sample - expected) <= 1.5
            before += timing.freq


def drain(timing, entries):
    timing.queue.extend(entries)
    freqs = []
    while timing.queue:
        timing.push(0)
        freqs.append(timing.freq)
    return freqs


def test_empty_entries_run_at_the_holdover():
    # The loop settles at -8,000, is then kicked to -23,000 and tracks
    # there for 40 symbols before its input stops being fresh
    timing = TimingRecovery(loop_kp=4, loop_ki=6)
    timing.queue.clear()
    settle = [-32000] + [0] * 2999
    kick = [-12000] * 5 + [0] * 40
    drain(timing, settle + kick)
    assert timing.freq == ONE - 23000

    average = 0
    for offset in [-8000] * len(settle) + [-8000 - 3000 * k for k in range(1, 6)] + [-23000] * 40:
        average += offset - (average >> HOLDOVER_SHIFT)
    holdover = average >> HOLDOVER_SHIFT
    assert -11000 < holdover < -10000

    # the first empty entry still advances by the tracked freq, every later
    # output by the holdover, and the loop resumes from it
    freqs = drain(timing, [EMPTY] * 200)
    assert timing.freq == ONE + holdover
    assert all(freq == ONE + holdover for freq in freqs[2:])
    drain(timing, [400])
    assert timing.freq == ONE + holdover + 100
