# ==============================================================================
# test_precoder.py : precoder against a matching post-cursor channel
# ==============================================================================

import numpy as np

from h2r.dfe_slicer import DfeSlicer, LEVEL
from h2r.tx_encoder import (MODE_DATA, MODE_IDLE, MODE_TRAINING, Prbs15, Transmitter,
                            level_amplitude, payload_triplets)

POST_CURSOR = {1: 0.42, 2: -0.21, 3: 0.08, 7: 0.03, 96: -0.02}


def precoder_taps():
    taps = [0] * 96
    for index, gain in POST_CURSOR.items():
        taps[index - 1] = int(round(gain * (1 << 22)))
    return taps


def run_channel(precoder, channel, symbols):
    transmitter = Transmitter(precoder)
    transmitter.set_mode(MODE_DATA)
    payload = payload_triplets(Prbs15(0x4321), symbols)
    samples, levels = [], []
    for triplet in payload:
        samples.append(transmitter.next_sample(triplet))
        levels.append(transmitter.last_level)
    samples = np.array(samples, dtype=np.float64)
    received = samples.copy()
    for index, tap in enumerate(channel, start=1):
        received[index:] += tap / float(1 << 22) * samples[:-index]
    return samples, received, levels


def slice_levels(received):
    slicer = DfeSlicer()
    decided = []
    for value in received:
        # 16 FFE output units per transmit unit
        _, decision, _ = slicer.data(int(round(16 * value)))
        decided.append((decision // LEVEL + 15) // 2)
    return decided


def test_precoded_levels_return_through_channel():
    samples, received, levels = run_channel(precoder_taps(), precoder_taps(), 4000)
    assert np.abs(samples).max() <= 2048
    assert np.abs(received).max() > 2048
    assert slice_levels(received) == levels


def test_channel_without_precoder_fails():
    _, received, levels = run_channel(None, precoder_taps(), 4000)
    decided = slice_levels(received)
    assert sum(a != b for a, b in zip(decided, levels)) > 1000


def test_zero_taps_send_plain_levels():
    transmitter = Transmitter()
    transmitter.set_mode(MODE_DATA)
    for triplet in range(8):
        sample = transmitter.next_sample(triplet)
        assert sample == 128 * level_amplitude(transmitter.last_level)


# ------------------------------------------------------------------------------
# History across idle
# ------------------------------------------------------------------------------
# P_20 = 0x0C0000, training 40, data 40, idle 6, data 40, idle 1, training 20,
# data 20 and idle 120 before the last data
IDLE_SCHEDULE = ([MODE_TRAINING] * 40 + [MODE_DATA] * 40 + [MODE_IDLE] * 6 + [MODE_DATA] * 40
                 + [MODE_IDLE] + [MODE_TRAINING] * 20 + [MODE_DATA] * 20 + [MODE_IDLE] * 120
                 + [MODE_DATA] * 120)
P20 = 0x0C0000


def run_schedule(modes):
    """Returns the sample that the DAC sends in each symbol and the precoder
    history seen by each symbol."""
    taps = [0] * 96
    taps[19] = P20
    transmitter = Transmitter(taps)
    payload = payload_triplets(Prbs15(0x2468), len(modes))
    sent, histories, made = [], [], 0
    for mode, triplet in zip(modes, payload):
        transmitter.set_mode(mode)
        sent.append(0 if mode == MODE_IDLE else made)
        histories.append(transmitter.precoder.history.copy())
        made = transmitter.next_sample(triplet)
    return sent, histories


def test_history_holds_the_dac_samples_across_idle():
    sent, histories = run_schedule(IDLE_SCHEDULE)
    for n, history in enumerate(histories):
        expected = [sent[n - k] if n - k >= 0 else 0 for k in range(96)]
        assert list(history) == expected, "symbol %d" % n


def test_data_samples_after_idle_stay_on_the_lattice():
    sent, _ = run_schedule(IDLE_SCHEDULE)
    checked = 0
    for n in range(1, len(sent)):
        if IDLE_SCHEDULE[n - 1] == MODE_DATA and IDLE_SCHEDULE[n] == MODE_DATA:
            feedback = (P20 * (sent[n - 20] if n >= 20 else 0) + (1 << 21)) >> 22
            assert (sent[n] + feedback) % 256 == 128, "symbol %d" % n
            checked += 1
    assert checked > 200
