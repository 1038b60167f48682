#!/usr/bin/env python3
# ==============================================================================
# receive.py : model span receiver on a committed test case
# ==============================================================================

import argparse
import os
import sys

# One BLAS thread, because the model's integer sums gain nothing from more
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from h2r.elastic_store import ElasticStore  # noqa: E402
from h2r.far_end import (ADC_RATE_HZ, LOCAL_BAUD, LocalEcho,  # noqa: E402
                         SparseEcho)
from h2r.span import (ADC_LATENCY_CYCLES, CYCLES_PER_ADC_SAMPLE,  # noqa: E402
                      CYCLES_PER_SYMBOL, Span, SpanSettings)
from h2r.tx_encoder import (MODE_DATA, MODE_TRAINING, Prbs15,  # noqa: E402
                            TrellisEncoder, payload_triplets)

ALIGN_WINDOW = 1000
SEARCH = 64


def read_hex(path, bits):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if bits == 16 and value >= 0x8000:
                value -= 0x10000
            values.append(value)
    return values


def read_case(path):
    info = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            info[key] = value.strip()
    return info


def training_signs(seed, count):
    prbs = Prbs15(seed)
    return np.array([1 if prbs.next_bit() else -1 for _ in range(count)])


def payload_levels(payload):
    encoder = TrellisEncoder()
    return np.array([encoder.encode(triplet) for triplet in payload])


def training_offset(decisions, signs, center):
    """Far-end symbol index of decision 0, from the last training decisions."""
    window = min(ALIGN_WINDOW, len(decisions))
    tail = np.sign(decisions[-window:])
    base = len(decisions) - window

    def score(offset):
        first = base + offset
        if first < 0 or first + window > len(signs):
            return -1
        return abs(np.dot(tail, signs[first:first + window]))
    return max(range(center - SEARCH, center + SEARCH), key=score)


def converged_echo_taps(samples, echo, symbols=12000):
    """Echo taps after training on the echo path with a silent far end,
    as a host would write them through the tap windows."""
    quiet = Span(SpanSettings(mu_echo=7))
    quiet.run(np.zeros(samples, dtype=np.int64), symbols,
              lambda n, span: span.set_mode(MODE_TRAINING), echo_path=echo)
    return quiet.echo.taps.copy()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--case", default="data")
    parser.add_argument("--span", default="a", choices=["a", "b"])
    parser.add_argument("--mu-echo", type=int, default=8)
    parser.add_argument("--mu-echo-data", type=int, default=None)
    parser.add_argument("--echo", choices=["none", "hybrid", "sparse"], default="none",
                        help="echo path added to the ADC samples")
    parser.add_argument("--writes", default="",
                        help="register writes by local symbol, as symbol:field=value,... "
                             "with field mu_echo, mu_ffe, mu_dfe, loop_kp or loop_ki")
    parser.add_argument("--preload-echo", action="store_true",
                        help="start from echo taps converged on the echo path alone")
    parser.add_argument("--train", type=int, default=None,
                        help="far-end training symbols before data, counted back from the first data "
                             "symbol (default all of the case)")
    parser.add_argument("--hold-echo-data", action="store_true",
                        help="stop the echo update in data mode (no register does this)")
    parser.add_argument("--local-fill", action="store_true",
                        help="the span's own transmitter sends fill (000) in data mode")
    parser.add_argument("--settle", type=int, default=2000,
                        help="data symbols skipped before counting errors")
    arguments = parser.parse_args()

    case_dir = os.path.join(arguments.cases, arguments.case)
    info = read_case(os.path.join(case_dir, "case.txt"))
    adc = read_hex(os.path.join(case_dir, "far_%s.hex" % arguments.span), 16)
    payload = read_hex(os.path.join(case_dir, "payload_%s.hex" % arguments.span), 4)
    train_symbols = int(info["train_symbols"])
    data_symbols = int(info["data_symbols"])
    settings = SpanSettings(mu_echo=arguments.mu_echo)

    # Far ends start so that --train symbols of training precede the data,
    # and data mode is written two far-end symbols after the first data
    # symbol reaches the ADC port, as the testbench does. The write reaches
    # the span about two symbols later.
    period = ADC_RATE_HZ / (LOCAL_BAUD * (1.0 + float(info["ppm_" + arguments.span]) * 1e-6))
    first_data = float(info["first_data_time_" + arguments.span])
    skipped = 0
    if arguments.train is not None and data_symbols:
        start = max(0, int(first_data - arguments.train * period))
        skipped = int(round(start / period))
        adc = adc[start:]
        first_data -= start
    local_symbols = int(len(adc) * LOCAL_BAUD / ADC_RATE_HZ) - 16
    if data_symbols:
        arrival = (first_data + 2.0 * period) * CYCLES_PER_ADC_SAMPLE + ADC_LATENCY_CYCLES
        switch = int(arrival // CYCLES_PER_SYMBOL) + 3
    else:
        switch = local_symbols + 1

    writes = {}
    for item in filter(None, arguments.writes.split(",")):
        symbol, _, assignment = item.partition(":")
        field, _, value = assignment.partition("=")
        writes.setdefault(int(symbol), []).append((field, int(value)))

    def host(n, span):
        if n == 0:
            span.set_mode(MODE_TRAINING)
        for field, value in writes.get(n, []):
            if field.startswith("mu_"):
                span.set_mu(**{field: value})
            else:
                setattr(span.timing, field, value)
        if n == switch:
            span.set_mode(MODE_DATA)
            span.set_mu(mu_echo=arguments.mu_echo_data)
            span.switch_slot = len(span.trace["echo"])
            span.echo_hold = arguments.hold_echo_data

    local_payload = payload_triplets(Prbs15(0x1234), local_symbols + 1)
    span = Span(settings)
    echo = {"none": None, "hybrid": LocalEcho(), "sparse": SparseEcho()}[arguments.echo]
    if arguments.preload_echo:
        span.echo.taps[:] = converged_echo_taps(len(adc), echo)
    source = None if arguments.local_fill else (lambda n: local_payload[n])
    span.run(adc, local_symbols, host, echo_path=echo, triplet_source=source)

    trace = span.trace
    error = np.array(trace["error"], dtype=np.float64)
    mode = np.array(trace["mode"])
    print("case %s span %s, MU_ECHO %d, writes %s, data MU_ECHO %s, echo %s" % (
        arguments.case, arguments.span, arguments.mu_echo, arguments.writes or "none",
        arguments.mu_echo_data if arguments.mu_echo_data is not None else "unchanged",
        arguments.echo))
    echo_error = np.array(trace["echo"], dtype=np.float64)
    print("echo-cancelled sample rms %.0f over the last 4000 slots" % np.sqrt(np.mean(echo_error[-4000:] ** 2)))
    training = error[mode == MODE_TRAINING]
    for start in range(0, len(training) - 499, max((len(training) - 500) // 6, 1)):
        chunk = training[start:start + 500]
        print("training error rms %6.0f at decision %d (of 16384)" % (np.sqrt(np.mean(chunk ** 2)), start))
    signs = training_signs(int(info["train_seed_" + arguments.span], 16), train_symbols)
    decided = np.sign(np.array(trace["decision"], dtype=np.int64)[mode == MODE_TRAINING])
    offset = training_offset(decided[:max(0, min(len(decided), train_symbols - skipped) - 20)],
                             signs, skipped - 14)
    print("first decision is far-end symbol %d" % offset)
    index = np.arange(len(decided)) + offset
    counted = max(skipped, train_symbols - 1000)
    valid = (index >= counted) & (index < train_symbols)
    wrong = int(np.sum(decided[valid] != signs[index[valid]]))
    print("training decision errors %d of %d from far-end symbol %d" % (
        wrong, int(valid.sum()), counted))
    freq = float(np.mean(trace["freq"][-2000:]))
    print("timing freq %.0f (mean of the last 2000 symbols), far end %+.1f ppm" % (
        freq, (2.0 ** 24 / freq - 1.0) * 1e6))
    if not data_symbols:
        return 0

    first = int(np.argmax(mode == MODE_DATA))
    levels = payload_levels(payload)
    decided = (np.array(trace["decision"][first:]) // 2048 + 15) // 2
    lead = first + offset - train_symbols
    start = max(0, -lead)
    count = min(len(decided) - start, len(levels) - max(lead, 0))
    decided = decided[start:start + count]
    reference = levels[max(lead, 0):max(lead, 0) + count]
    slicer_errors = decided != reference
    data_error = error[first + start:first + start + count]

    # the first 16 triplets of data mode come from the reset survivor memory
    triplets = np.array(span.triplets[16:])
    reference_payload = np.array(payload)
    shift = min(range(-40, 40), key=lambda s: np.sum(
        triplets[max(0, s):max(0, s) + 1000] != reference_payload[max(0, -s):max(0, -s) + 1000]))
    length = min(len(triplets) - max(0, shift), len(reference_payload) - max(0, -shift))
    triplet_errors = (triplets[max(0, shift):max(0, shift) + length]
                      != reference_payload[max(0, -shift):max(0, -shift) + length])

    settle = arguments.settle
    data_echo = echo_error[span.switch_slot + 2 * settle:]
    print("echo-cancelled sample mean %.0f after %d data symbols" % (np.mean(data_echo), settle))
    print("data error rms %.0f over all, %.0f after %d symbols (of 2048)" % (
        np.sqrt(np.mean(data_error ** 2)), np.sqrt(np.mean(data_error[settle:] ** 2)), settle))
    print("slicer level errors %d of %d, %d of %d after %d symbols" % (
        slicer_errors.sum(), count, slicer_errors[settle:].sum(), count - settle, settle))
    print("viterbi triplet errors %d of %d, %d of %d after %d symbols (triplet 16 + %d is payload %d)" % (
        triplet_errors.sum(), length, triplet_errors[settle:].sum(), length - settle, settle,
        max(0, shift), max(0, -shift)))

    # store toward the other span, read once per local symbol from the switch
    store = ElasticStore()
    events = [(cycle, 1, triplet) for cycle, triplet in zip(span.triplet_cycles, span.triplets)]
    events += [(n * CYCLES_PER_SYMBOL + 9, 0, None) for n in range(switch, local_symbols)]
    fills = []
    for cycle, kind, triplet in sorted(events):
        if kind:
            store.write(cycle, triplet)
        else:
            store.request(cycle)
            fills.append(store.fill)
    running = [fill for fill, index in zip(fills, range(len(fills))) if index > 64]
    print("store slips %d %s, fill %d to %d" % (
        store.slip_count, [(kind, cycle // CYCLES_PER_SYMBOL) for cycle, kind in store.slips],
        min(running), max(running)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
