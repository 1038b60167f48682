#!/usr/bin/env python3
# ==============================================================================
# activation.py : activation sweep over pulse echoes and far ends
# ==============================================================================

import argparse
import itertools
import os
import sys

# One BLAS thread, because the model's integer sums gain nothing from more
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import receive  # noqa: E402
from generate_vectors import SCHEDULE, derived_seeds  # noqa: E402
from h2r.far_end import (ADC_RATE_HZ, LOCAL_BAUD, PULSE_SPAN, Channel,  # noqa: E402
                         FarEnd, PulseEcho)
from h2r.span import SpanSettings  # noqa: E402

QUIET_SYMBOLS = 2000
TRAIN_SYMBOLS = 1000
DATA_SYMBOLS = 1200
NOISE_RMS = 30.0
BASE_SEED = 0x2C3D
LATENCIES = (40, 33, 54, 47, 61)
CHANNELS = {
    "data": (1.0, 0.08, -0.04, 0.02),
    "heavy": (1.0, 0.5, 0.3, 0.15),
}


# ------------------------------------------------------------------------------
# One activation
# ------------------------------------------------------------------------------
class Activation:
    """Far end and line of run seed: seeds derived from BASE_SEED + 97 seed,
    cursor phase 0.37 + 0.29 seed, +50 ppm for odd seeds and -50 for even
    ones, and the ADC latency LATENCIES[seed mod 5]."""

    def __init__(self, amplitude, time_constant, seed, isi, ffe_gate=True):
        seeds = derived_seeds(BASE_SEED + 97 * seed)
        self.training_seed = seeds["train_seed_a"]
        self.payload_seed = seeds["payload_seed_a"]
        self.phase = (0.37 + 0.29 * seed) % 1.0
        self.ppm = 50.0 if seed % 2 else -50.0
        self.latency = LATENCIES[seed % len(LATENCIES)]
        self.amplitude = amplitude
        self.time_constant = time_constant
        self.isi = isi
        self.ffe_gate = ffe_gate

    def _run(self, precoder_taps, data_symbols):
        far_end = FarEnd(TRAIN_SYMBOLS, data_symbols, self.training_seed, self.payload_seed,
                         precoder_taps, QUIET_SYMBOLS)
        channel = Channel(self.ppm, self.isi,
                          first_time=PULSE_SPAN * ADC_RATE_HZ / LOCAL_BAUD + self.phase,
                          noise_rms=NOISE_RMS)
        adc = channel.adc_samples(far_end.samples)
        info = {"ppm_a": str(self.ppm), "data_symbols": str(data_symbols), "mode_data_delay": "4",
                "first_data_time_a": "%.4f" % channel.symbol_time(QUIET_SYMBOLS + TRAIN_SYMBOLS),
                "first_training_time_a": "%.4f" % channel.symbol_time(QUIET_SYMBOLS)}
        echo = PulseEcho(self.amplitude, self.time_constant)
        settings = SpanSettings(adc_latency=self.latency, ffe_gate=self.ffe_gate)
        span, _, _, _ = receive.run_case(info, adc, "a", SCHEDULE, echo, settings)
        return span, far_end

    def run(self):
        """Trains, copies the DFE taps to the far-end precoder and runs again
        into data mode. The training half of both runs is the same, and the
        DFE taps do not change in data mode."""
        trained, _ = self._run(None, 0)
        span, far_end = self._run([int(tap) for tap in trained.dfe.taps], DATA_SYMBOLS)
        errors, _ = receive.payload_errors(span.triplets, far_end.payload)
        self.quiet_sum = float(np.abs(span.quiet_dfe).sum()) / 256.0
        self.trained_sum = float(np.abs(span.dfe.taps).sum()) / 256.0
        self.first_tap = span.dfe.taps[0] / float(1 << 22)
        self.triplet_errors = int(errors[8:].sum())
        return self


# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--amplitudes", default="1500,2500,3500")
    parser.add_argument("--time-constants", default="1.5,2")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--channels", default="data,heavy")
    parser.add_argument("--no-ffe-gate", action="store_true",
                        help="the training gate tests the slicer input only, not the FFE output")
    arguments = parser.parse_args()

    amplitudes = [float(value) for value in arguments.amplitudes.split(",")]
    time_constants = [float(value) for value in arguments.time_constants.split(",")]
    seeds = [int(value) for value in arguments.seeds.split(",")]
    print("channel amplitude tau seed latency  quiet_sum trained_sum   D_1  triplet_errors")
    for channel, amplitude, time_constant, seed in itertools.product(
            arguments.channels.split(","), amplitudes, time_constants, seeds):
        result = Activation(amplitude, time_constant, seed, CHANNELS[channel],
                            not arguments.no_ffe_gate).run()
        print("%-7s %9.0f %3.2f %4d %7d  %9.0f %11.0f %6.3f  %14d" % (
            channel, amplitude, time_constant, seed, result.latency, result.quiet_sum,
            result.trained_sum, result.first_tap, result.triplet_errors), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
