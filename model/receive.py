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
from h2r.far_end import (ADC_RATE_HZ, LOCAL_BAUD, DacEcho, PulseEcho,  # noqa: E402
                         SparseEcho)
from h2r.span import (ADC_LATENCY_CYCLES, CYCLES_PER_ADC_SAMPLE,  # noqa: E402
                      CYCLES_PER_SYMBOL, Span, SpanSettings)
from h2r.tx_encoder import (MODE_DATA, MODE_TRAINING, Prbs15,  # noqa: E402
                            Scrambler, TrellisEncoder, payload_triplets)

ALIGN_WINDOW = 1000
SEARCH = 64
LOCAL_SEED = 0x1234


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
    """Keys that repeat, such as schedule, give a list."""
    info = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            value = value.strip()
            if key in info:
                if not isinstance(info[key], list):
                    info[key] = [info[key]]
                info[key].append(value)
            else:
                info[key] = value
    return info


def case_schedule(info):
    entries = info.get("schedule", [])
    if not isinstance(entries, list):
        entries = [entries]
    schedule = []
    for entry in entries:
        symbol, mu, loop = entry.split()
        schedule.append((int(symbol), int(mu, 16), int(loop, 16)))
    return schedule


def parse_schedule(text):
    schedule = []
    for item in filter(None, text.split(",")):
        symbol, mu, loop = item.split(":")
        schedule.append((int(symbol), int(mu, 16), int(loop, 16)))
    return schedule


def apply_registers(span, mu, loop):
    span.set_mu(mu_echo=mu & 15, mu_ffe=(mu >> 4) & 15, mu_dfe=(mu >> 8) & 15)
    span.timing.loop_kp = loop & 15
    span.timing.loop_ki = (loop >> 4) & 15
    span.rate_conv.rc_shift = (loop >> 8) & 15


def training_signs(seed, count):
    prbs = Prbs15(seed)
    return np.array([1 if prbs.next_bit() else -1 for _ in range(count)])


def line_levels(payload):
    scrambler = Scrambler()
    encoder = TrellisEncoder()
    return np.array([encoder.encode(scrambler.scramble(triplet)) for triplet in payload])


def training_offset(decisions, signs, center):
    """Far-end training symbol of decision 0, from the last training decisions."""
    window = min(ALIGN_WINDOW, len(decisions), len(signs) // 2)
    tail = np.sign(decisions[-window:])
    base = len(decisions) - window

    def score(offset):
        first = base + offset
        if first < 0 or first + window > len(signs):
            return -1
        return abs(np.dot(tail, signs[first:first + window]))
    return max(range(center - SEARCH, center + SEARCH), key=score)


def rms(values):
    values = np.asarray(values, dtype=np.float64)
    return float(np.sqrt(np.mean(values ** 2))) if len(values) else 0.0


def case_echo(info):
    delays = [int(value) for value in info["echo_delays"].split()]
    gains = [float(value) for value in info["echo_gains"].split()]
    return DacEcho(delays, gains)


def run_case(info, adc, span_name, schedule, echo, settings, hold_echo_data=False,
             sign_from_previous_sweep=False, local_fill=False):
    """Runs the span on the ADC samples with the host procedure of the case.
    Returns the span, its transmit samples and the local symbols of the
    MODE write to data and of the end of the silent period."""
    # MODE is set to data mode_data_delay far-end symbols after the first data
    # symbol reaches the ADC port, and the write reaches the span about two
    # symbols later.
    period = ADC_RATE_HZ / (LOCAL_BAUD * (1.0 + float(info["ppm_" + span_name]) * 1e-6))
    local_symbols = int(len(adc) * LOCAL_BAUD / ADC_RATE_HZ) - 16
    if int(info["data_symbols"]):
        first_data = float(info["first_data_time_" + span_name])
        delay = float(info["mode_data_delay"])
        arrival = (first_data + delay * period) * CYCLES_PER_ADC_SAMPLE + settings.adc_latency
        switch = int(arrival // CYCLES_PER_SYMBOL) + 3
    else:
        switch = local_symbols + 1
    first_training = float(info["first_training_time_" + span_name])
    far_start = int((first_training - 8 * period) * CYCLES_PER_ADC_SAMPLE // CYCLES_PER_SYMBOL)

    writes = {}
    for symbol, mu, loop in schedule:
        writes[symbol] = (mu, loop)

    def host(n, span):
        if n == 0:
            span.set_mode(MODE_TRAINING)
        if n in writes:
            apply_registers(span, *writes[n])
        if n == far_start:
            span.quiet_taps = span.echo.taps.copy()
            span.quiet_dfe = span.dfe.taps.copy()
        if n == switch:
            span.set_mode(MODE_DATA)
            span.switch_slot = len(span.trace["echo"])
            span.echo_hold = hold_echo_data

    local_payload = payload_triplets(Prbs15(LOCAL_SEED), local_symbols + 1)
    span = Span(settings)
    span.echo.last_tap_from_previous_sweep = sign_from_previous_sweep
    source = None if local_fill else (lambda n: local_payload[n])
    transmit = span.run(adc, local_symbols, host, echo_path=echo, triplet_source=source)
    return span, transmit, switch, far_start


def payload_errors(triplets, payload):
    """Marks the decoded triplets that differ from the payload, after the
    alignment with the fewest errors over the first 1,000. The first 16
    triplets of data mode come from the reset survivor memory and are left
    out, and the descrambler needs 8 more to fall in step."""
    triplets = np.array(triplets[16:])
    payload = np.array(payload)
    shift = min(range(-40, 40), key=lambda s: np.sum(
        triplets[max(0, s) + 8:max(0, s) + 1000] != payload[max(0, -s) + 8:max(0, -s) + 1000]))
    length = min(len(triplets) - max(0, shift), len(payload) - max(0, -shift))
    errors = (triplets[max(0, shift):max(0, shift) + length]
              != payload[max(0, -shift):max(0, -shift) + length])
    return errors, shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--case", default="data")
    parser.add_argument("--span", default="a", choices=["a", "b"])
    parser.add_argument("--echo", choices=["case", "none", "sparse", "pulse"], default="case",
                        help="echo added to the ADC samples: the case's DAC echo path, none, "
                             "the stepped echo of the earlier testbench, or the pulse of --pulse")
    parser.add_argument("--pulse", nargs=2, type=float, default=(2000.0, 2.0),
                        metavar=("AMPLITUDE", "TAU"),
                        help="pulse echo peak in counts per full-scale symbol and time constant "
                             "in symbols (2000 2)")
    parser.add_argument("--noise", type=float, default=0.0,
                        help="white noise added to the ADC samples, in counts rms")
    parser.add_argument("--schedule", default=None,
                        help="MU and LOOP writes as symbol:mu:loop,... in hex, instead of the case's")
    parser.add_argument("--sign-from-previous-sweep", action="store_true",
                        help="load the last-tap sign register after every sweep (wrong schedule)")
    parser.add_argument("--hold-echo-data", action="store_true",
                        help="stop the echo update in data mode (no register does this)")
    parser.add_argument("--local-fill", action="store_true",
                        help="the span's own transmitter sends fill (000) in data mode")
    parser.add_argument("--adc-latency", type=int, default=ADC_LATENCY_CYCLES,
                        help="core cycles from ADC sample time to adc_valid (40)")
    parser.add_argument("--no-training-gate", action="store_true",
                        help="adapt FFE and DFE on every training symbol, without the gate")
    parser.add_argument("--no-ffe-gate", action="store_true",
                        help="the training gate tests the slicer input only, not the FFE output")
    parser.add_argument("--settle", type=int, default=2000,
                        help="data symbols skipped before counting errors")
    arguments = parser.parse_args()

    case_dir = os.path.join(arguments.cases, arguments.case)
    info = read_case(os.path.join(case_dir, "case.txt"))
    adc = read_hex(os.path.join(case_dir, "far_%s.hex" % arguments.span), 16)
    payload = read_hex(os.path.join(case_dir, "payload_%s.hex" % arguments.span), 4)
    quiet_symbols = int(info["quiet_symbols"])
    train_symbols = int(info["train_symbols"])
    data_symbols = int(info["data_symbols"])
    schedule = (parse_schedule(arguments.schedule) if arguments.schedule is not None
                else case_schedule(info))
    if arguments.echo == "case":
        echo = case_echo(info)
    else:
        echo = {"none": None, "sparse": SparseEcho(),
                "pulse": PulseEcho(*arguments.pulse)}[arguments.echo]
    if arguments.noise > 0.0:
        generator = np.random.default_rng(int(info["seed"], 16))
        adc = np.clip(np.floor(np.asarray(adc) + generator.normal(0.0, arguments.noise, len(adc)) + 0.5),
                      -32768, 32767).astype(np.int64)
    settings = SpanSettings(adc_latency=arguments.adc_latency,
                            training_gate=not arguments.no_training_gate,
                            ffe_gate=not arguments.no_ffe_gate)
    span, transmit, switch, far_start = run_case(
        info, adc, arguments.span, schedule, echo, settings,
        hold_echo_data=arguments.hold_echo_data,
        sign_from_previous_sweep=arguments.sign_from_previous_sweep,
        local_fill=arguments.local_fill)

    print("echo taps at the end of the silent period, phase 0 and 1, largest in counts per unit:")
    for phase in range(2):
        taps = span.quiet_taps[phase] / float(1 << 18)
        order = np.argsort(-np.abs(taps))[:6]
        print("  " + ", ".join("%d: %.3f" % (tap, taps[tap]) for tap in sorted(order)))
    dfe = np.abs(span.quiet_dfe) / 256.0
    print("DFE taps at the end of the silent period: sum of |D_k| %.0f, largest %.0f (D_%d), "
          "in FFE output units" % (dfe.sum(), dfe.max(), np.argmax(dfe) + 1))
    symbol = np.array(span.trace["symbol"])
    training = np.array(span.trace["mode"]) == MODE_TRAINING
    rejected = training & ~np.array(span.trace["plausible"])
    silent = symbol < far_start
    print("training symbols without FFE and DFE update: %d of %d with the far end silent, "
          "%d of %d after" % (np.sum(rejected & silent), np.sum(training & silent),
                              np.sum(rejected & ~silent), np.sum(training & ~silent)))
    print("case %s span %s, echo %s, ADC latency %d, training gate %s, schedule %s" % (
        arguments.case, arguments.span, arguments.echo, arguments.adc_latency,
        "off" if arguments.no_training_gate else "slicer only" if arguments.no_ffe_gate else "on",
        " ".join("%d:%04x:%04x" % entry for entry in schedule) or "none"))

    # residual echo while the far end is silent
    echo_error = np.array(span.trace["echo"], dtype=np.float64)
    for end in (far_start // 4, far_start // 2, 3 * far_start // 4, far_start):
        print("echo-cancelled rms %6.1f over local symbols %d to %d (far end silent)" % (
            rms(echo_error[2 * max(0, end - 100):2 * end]), max(0, end - 100), end))
    if echo is not None:
        covered = min(len(adc), int((len(transmit) - 8) * ADC_RATE_HZ / LOCAL_BAUD))
        reference = np.array([echo(index, transmit) for index in range(covered)], dtype=np.float64)
        print("echo peak %d in training, %d in data mode" % (
            np.abs(reference[:int(switch * 3.95)]).max(),
            np.abs(reference[int(switch * 3.96) + 16:]).max() if data_symbols else 0))
        combined = np.abs(reference + np.asarray(adc[:covered], dtype=np.float64)).max()
        print("largest ADC sample with the echo %d" % combined)

    trace = span.trace
    error = np.array(trace["error"], dtype=np.float64)
    mode = np.array(trace["mode"])
    signs = training_signs(int(info["train_seed_" + arguments.span], 16), train_symbols)
    decided = np.sign(np.array(trace["decision"], dtype=np.int64)[mode == MODE_TRAINING])
    offset = training_offset(decided[:max(0, min(len(decided), quiet_symbols + train_symbols) - 20)],
                             signs, -quiet_symbols - 14)
    index = np.arange(len(decided)) + offset
    counted = max(0, train_symbols - 1000)
    valid = (index >= counted) & (index < train_symbols)
    wrong = int(np.sum(decided[valid] != signs[index[valid]]))
    print("training decision errors %d of %d from far-end training symbol %d" % (
        wrong, int(valid.sum()), counted))
    freq = float(np.mean(trace["freq"][-2000:]))
    print("timing freq %.0f (mean of the last 2000 symbols), far end %+.1f ppm" % (
        freq, (2.0 ** 24 / freq - 1.0) * 1e6))
    print("training error rms %.0f over the last 500 training decisions (of 16384)" % (
        rms(error[mode == MODE_TRAINING][-500:])))
    if not data_symbols:
        return 0

    first = int(np.argmax(mode == MODE_DATA))
    levels = line_levels(payload)
    decided = (np.array(trace["decision"][first:]) // 2048 + 15) // 2
    lead = first + offset - train_symbols
    start = max(0, -lead)
    count = min(len(decided) - start, len(levels) - max(lead, 0))
    decided = decided[start:start + count]
    reference_levels = levels[max(lead, 0):max(lead, 0) + count]
    slicer_errors = decided != reference_levels
    data_error = error[first + start:first + start + count]

    triplet_errors, shift = payload_errors(span.triplets, payload)
    length = len(triplet_errors)

    settle = arguments.settle
    data_echo = echo_error[span.switch_slot + 2 * settle:]
    print("echo-cancelled sample mean %.0f after %d data symbols" % (np.mean(data_echo), settle))
    print("data error rms %.0f over all, %.0f after %d symbols (of 2048)" % (
        rms(data_error), rms(data_error[settle:]), settle))
    print("slicer level errors %d of %d, %d of %d after %d symbols" % (
        slicer_errors.sum(), count, slicer_errors[settle:].sum(), count - settle, settle))
    print("viterbi triplet errors %d of %d after 8, %d of %d after %d symbols "
          "(triplet 16 + %d is payload %d)" % (
              triplet_errors[8:].sum(), length - 8, triplet_errors[settle:].sum(),
              length - settle, settle, max(0, shift), max(0, -shift)))

    wrong = np.flatnonzero(triplet_errors[8:]) + 8
    if len(wrong):
        print("triplet errors at data triplets %s" % " ".join("%d" % (16 + value) for value in wrong[:12]))

    # store toward the other span, read once per local symbol from the switch
    store = ElasticStore()
    events = [(cycle, 1, triplet) for cycle, triplet in zip(span.triplet_cycles, span.triplets)]
    events += [(n * CYCLES_PER_SYMBOL + 9, 0, None) for n in range(switch, len(transmit))]
    events += [(cycle, -1, mode) for cycle, mode in span.mode_changes]
    fills = []
    for cycle, kind, value in sorted(events):
        if kind < 0:
            store.set_mode(cycle, value)
        elif kind:
            store.write(cycle, value)
        else:
            store.request(cycle)
            fills.append(store.fill)
    running = fills[64:]
    print("store slips %d %s, fill %d to %d" % (
        store.slip_count, [(kind, cycle // CYCLES_PER_SYMBOL) for cycle, kind in store.slips],
        min(running), max(running)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
