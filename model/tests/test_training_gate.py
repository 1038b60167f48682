# ==============================================================================
# test_training_gate.py : training adaptation gate against residual echo
# ==============================================================================

import os

import numpy as np
import pytest

import receive
from activation import CHANNELS, NOISE_RMS, QUIET_SYMBOLS, Activation
from generate_vectors import SCHEDULE
from h2r.far_end import Channel, PulseEcho
from h2r.span import Span, SpanSettings
from h2r.tx_encoder import MODE_DATA, MODE_TRAINING

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(REPOSITORY, "tests", "cases", "data")
DATA_SYMBOLS = 1500

# ADC latencies at which span B of the data case failed without the gate
FAILING_LATENCIES = (33, 54)

# Pulse echo of an activation that failed with the slicer-only gate
PULSE_AMPLITUDE = 1500.0
PULSE_TIME_CONSTANT = 2.0


def receive_span_b(adc_latency, training_gate):
    info = receive.read_case(os.path.join(CASE, "case.txt"))
    payload = receive.read_hex(os.path.join(CASE, "payload_b.hex"), 4)

    # Cut the vectors after the first data symbols to keep the run short
    samples = int(info["first_data_sample_b"]) + 4 * DATA_SYMBOLS
    adc = receive.read_hex(os.path.join(CASE, "far_b.hex"), 16)[:samples]

    settings = SpanSettings(adc_latency=adc_latency, training_gate=training_gate)
    span, _, _, _ = receive.run_case(info, adc, "b", receive.case_schedule(info),
                                     receive.case_echo(info), settings)
    errors, _ = receive.payload_errors(span.triplets, payload)
    mode = np.array(span.trace["mode"])
    data_error = np.array(span.trace["error"], dtype=np.float64)[mode == MODE_DATA]
    return int(errors[8:].sum()), float(np.sqrt(np.mean(data_error ** 2)))


@pytest.mark.parametrize("adc_latency", FAILING_LATENCIES)
def test_gated_training_decodes_every_triplet(adc_latency):
    triplet_errors, data_rms = receive_span_b(adc_latency, True)
    assert triplet_errors == 0
    assert data_rms < 600.0


@pytest.mark.parametrize("adc_latency", FAILING_LATENCIES)
def test_ungated_training_doubles_the_data_error(adc_latency):
    # The DFE trains on the residual echo of the silent line and carries
    # off-cursor taps into data mode.
    triplet_errors, data_rms = receive_span_b(adc_latency, False)
    assert data_rms > 900.0
    assert triplet_errors > 100


# ------------------------------------------------------------------------------
# Silent line with a smooth echo
# ------------------------------------------------------------------------------
def silent_dfe_sum(ffe_gate):
    adc = Channel(0.0, noise_rms=NOISE_RMS).adc_samples(np.zeros(QUIET_SYMBOLS + 20))
    writes = {symbol: (mu, loop) for symbol, mu, loop in SCHEDULE}

    def host(n, span):
        if n == 0:
            span.set_mode(MODE_TRAINING)
        if n in writes:
            receive.apply_registers(span, *writes[n])

    span = Span(SpanSettings(ffe_gate=ffe_gate))
    span.run(adc, 1900, host, echo_path=PulseEcho(PULSE_AMPLITUDE, PULSE_TIME_CONSTANT))
    return np.abs(span.dfe.taps).sum() / 256.0


def test_dfe_stays_off_the_self_sustained_state():
    assert silent_dfe_sum(True) < 8192.0


def test_slicer_only_gate_locks_the_dfe_on_the_silent_line():
    assert abs(silent_dfe_sum(False) - 16384.0) < 256.0


# ------------------------------------------------------------------------------
# Activation with the trained DFE copied to the far-end precoder
# ------------------------------------------------------------------------------
def activation_result(ffe_gate):
    return Activation(PULSE_AMPLITUDE, PULSE_TIME_CONSTANT, 1, CHANNELS["heavy"], ffe_gate).run()


def test_activation_with_a_smooth_echo_carries_the_payload():
    result = activation_result(True)
    assert result.triplet_errors == 0
    assert result.first_tap > 0.08


def test_slicer_only_gate_fails_the_activation():
    result = activation_result(False)
    assert result.triplet_errors > 300
    assert result.first_tap < 0.0
