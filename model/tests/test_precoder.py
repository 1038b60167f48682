# ==============================================================================
# test_precoder.py : precoder against a matching post-cursor channel
# ==============================================================================

import numpy as np

from h2r.dfe_slicer import DfeSlicer, LEVEL
from h2r.tx_encoder import (MODE_DATA, Prbs15, Transmitter, level_amplitude,
                            payload_triplets)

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
