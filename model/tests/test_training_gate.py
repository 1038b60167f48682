# ==============================================================================
# test_training_gate.py : training adaptation gate against residual echo
# ==============================================================================

import os

import numpy as np
import pytest

import receive
from h2r.span import SpanSettings
from h2r.tx_encoder import MODE_DATA

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(REPOSITORY, "tests", "cases", "data")
DATA_SYMBOLS = 1500

# ADC latencies at which span B of the data case failed without the gate
FAILING_LATENCIES = (33, 54)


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
