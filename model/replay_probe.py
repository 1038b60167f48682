#!/usr/bin/env python3
# ==============================================================================
# replay_probe.py : span trace of the RTL against the reference model
# ==============================================================================

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from h2r.dfe_slicer import DfeSlicer  # noqa: E402
from h2r.echo import EchoCanceller  # noqa: E402
from h2r.ffe import Ffe  # noqa: E402
from h2r.rate_conv import ELAPSED_HOLD, RateConverter  # noqa: E402
from h2r.span import CYCLES_PER_ADC_SAMPLE  # noqa: E402
from h2r.timing_rec import TimingRecovery  # noqa: E402
from h2r.tx_encoder import Descrambler  # noqa: E402
from h2r.viterbi import Viterbi  # noqa: E402

MODE_IDLE = 0
MODE_TRAINING = 1
MODE_DATA = 2
CONV_PERIOD_PS = 61035
SHOWN = 5


class Trace:
    def __init__(self, path):
        self.name = path
        self.records = {key: [] for key in "ACSMPWREXDT"}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if fields[0] not in self.records:
                    raise ValueError("%s:%d: unknown record %r" % (path, number, fields[0]))
                self.records[fields[0]].append([int(value) for value in fields[1:]])
        for key in "SPWREDX":
            if not self.records[key]:
                raise ValueError("%s holds no %s records" % (path, key))


class Mismatch:
    """Counts differences of one stream and keeps the first few."""

    def __init__(self, name):
        self.name = name
        self.compared = 0
        self.count = 0
        self.first = []

    def check(self, index, cycle, rtl, model):
        self.compared += 1
        if rtl != model:
            self.count += 1
            if len(self.first) < SHOWN:
                self.first.append((index, cycle, rtl, model))

    def report(self):
        print("%-22s %8d compared, %8d differ" % (self.name, self.compared, self.count))
        for index, cycle, rtl, model in self.first:
            print("    item %d cycle %d: RTL %s, model %s" % (index, cycle, rtl, model))
        return self.count == 0 and self.compared > 0


def slot_list(trace):
    """Slots of an active span: (cycle, phase, adapt, mu_echo, mode)."""
    modes = {}
    for cycle, mode, *_ in trace.records["S"]:
        modes[cycle] = mode
    slots = []
    mode = MODE_IDLE
    for cycle, position, adapt, mu_echo in trace.records["P"]:
        phase = 1 if position == 112 else 0
        if phase == 0:
            if cycle not in modes:
                raise ValueError("slot 0 at cycle %d has no symbol record" % cycle)
            mode = modes[cycle]
        if mode != MODE_IDLE:
            slots.append((cycle, phase, adapt, mu_echo, mode))
    return slots


def replay_front(trace, start, stop):
    """Rate converter and echo canceller on the RTL's own ADC writes and
    transmit samples. Returns the mismatch counters, the output cycles
    after slot cycle 0 and the number of slots replayed."""
    slots = slot_list(trace)
    writes = trace.records["W"]
    transmit = trace.records["X"]
    received = trace.records["R"]
    cancelled = trace.records["E"]
    # rc_shift comes from LOOP, which the probe logs with every change
    shifts = [(cycle, fields[5]) for cycle, *fields in trace.records["M"]]

    rate_conv = RateConverter(0)
    echo = EchoCanceller(8)
    write_index = 0
    push_index = 0
    shift_index = 0
    rc_check = Mismatch("interpolated sample")
    rc_fresh = Mismatch("interpolated fresh")
    ec_check = Mismatch("echo-cancelled sample")
    offsets_rc = set()
    offsets_ec = set()
    count = min(len(slots), len(received), len(cancelled))
    # The model starts with elapsed at its limit and writes the first sample
    # to address 0. The RTL holds elapsed at 0 until the span leaves idle,
    # and adc_hold is high through the reset, so the first sample goes to
    # the resume address (Rate Converter and Fill Loop, sections 3.3.1.5
    # and 3.3.1.6). The replay takes the RTL's start.
    rate_conv.last_write = slots[0][0] - 1
    for index in range(count):
        cycle, phase, adapt, mu_echo, mode = slots[index]
        while write_index < len(writes) and writes[write_index][0] < cycle:
            if write_index == 0:
                position = rate_conv.write_position(writes[0][0] - 1, ELAPSED_HOLD)
                rate_conv.write_address = (((position + (1 << 23)) >> 24) - 1) % 256
                rate_conv.first_new = rate_conv.write_address
            rate_conv.write(writes[write_index][2], writes[write_index][0])
            write_index += 1
        while push_index < len(transmit) and transmit[push_index][0] < cycle:
            echo.push_sample(transmit[push_index][1])
            push_index += 1
        while shift_index < len(shifts) and shifts[shift_index][0] < cycle:
            rate_conv.rc_shift = shifts[shift_index][1]
            shift_index += 1

        value, fresh = rate_conv.slot(cycle)
        rc_cycle, rc_value, rc_is_fresh = received[index]
        offsets_rc.add(rc_cycle - cycle)
        echo.mu_echo = mu_echo
        error = echo.sweep(phase, rc_value, bool(adapt), bool(rc_is_fresh))
        ec_cycle, ec_value, _ = cancelled[index]
        offsets_ec.add(ec_cycle - cycle)
        if start <= index < stop:
            rc_check.check(index, cycle, rc_value, value)
            rc_fresh.check(index, cycle, rc_is_fresh, int(fresh))
            ec_check.check(index, cycle, ec_value, error)
    # The run can stop inside the last slot, which leaves one output short
    counts = Mismatch("outputs per active slot")
    counts.check(0, 0, 0, max(len(slots) - len(received), len(slots) - len(cancelled), 0) // 2)
    return [rc_check, rc_fresh, ec_check, counts], sorted(offsets_rc), sorted(offsets_ec), count


def replay_receiver(trace, training_gate=True):
    """Timing recovery, FFE and DFE slicer on the RTL's echo-cancelled
    samples with the RTL's symbol flags and register values."""
    slots = slot_list(trace)
    cancelled = trace.records["E"]
    decisions = trace.records["D"]
    symbols = {cycle: (mode, adapt_ffe) for cycle, mode, _, adapt_ffe, *_ in trace.records["S"]}
    registers = trace.records["M"]

    timing = TimingRecovery(4, 6)
    ffe = Ffe(10)
    dfe = DfeSlicer(12, training_gate)
    viterbi = Viterbi()
    descrambler = Descrambler()
    register_index = 0
    outputs = []
    triplets = []
    pending = []

    def decide(mode, adapt):
        adapt = adapt and timing.fresh
        q = ffe.sweep(adapt)
        if mode == MODE_TRAINING:
            value, level, error = dfe.training(q, adapt)
        else:
            value, level, error = dfe.data(q)
            line = viterbi.decode(value)
            triplets.append((line, descrambler.descramble(line)))
        ffe.set_error(error if dfe.plausible else None)
        timing.detect(value, level, timing.fresh)
        outputs.append((value, level, error))

    count = min(len(slots), len(cancelled))
    for index in range(count):
        cycle, phase, _, _, mode = slots[index]
        while register_index < len(registers) and registers[register_index][0] < cycle:
            _, _, mu_ffe, mu_dfe, loop_kp, loop_ki, _ = registers[register_index]
            ffe.mu_ffe, dfe.mu_dfe = mu_ffe, mu_dfe
            timing.loop_kp, timing.loop_ki = loop_kp, loop_ki
            register_index += 1
        if phase == 0:
            symbol_mode, adapt = symbols[cycle]
            for value, half in pending:
                ffe.push(value)
                if half == 0:
                    decide(symbol_mode, adapt)
            pending = []
        _, ec_value, ec_fresh = cancelled[index]
        produced = timing.push(ec_value, bool(ec_fresh))
        if phase == 1:
            pending = produced
            continue
        for value, half in produced:
            ffe.push(value)
            if half == 0:
                decide(symbol_mode, adapt)

    check = Mismatch("slicer input")
    error_check = Mismatch("slicer error")
    counts = Mismatch("decisions, RTL and model")
    counts.check(0, 0, 0, abs(len(decisions) - len(outputs)) // 2)
    line_check = Mismatch("decoded line triplet")
    payload_check = Mismatch("descrambled triplet")
    for index, (rtl, model) in enumerate(zip(decisions, outputs)):
        check.check(index, rtl[0], rtl[1], model[0])
        error_check.check(index, rtl[0], rtl[3], model[2])
    for index, (rtl, model) in enumerate(zip(trace.records["T"], triplets)):
        line_check.check(index, rtl[0], rtl[1], model[0])
        payload_check.check(index, rtl[0], rtl[2], model[1])
    return [check, error_check, counts, line_check, payload_check], len(decisions), len(outputs)


def adc_latency(trace):
    """Cycles from the ADC sample instant to adc_valid, on the grid whose
    symbol 0 starts in slot cycle 0, taken modulo one symbol."""
    start = trace.records["A"][0][2 if trace.name.endswith("_b.txt") else 1]
    first_symbol = [cycle for cycle, mode, *_ in trace.records["S"] if mode != MODE_IDLE][0]
    values = []
    for cycle, _, _, time_ps in trace.records["W"][:4000]:
        index = (time_ps - start) // (8 * CONV_PERIOD_PS)
        valid = cycle - 1 - first_symbol
        values.append((valid - index * CYCLES_PER_ADC_SAMPLE) % 224.0)
    return float(np.median(values))


def rms(values):
    values = np.asarray(values, dtype=np.float64)
    return float(np.sqrt(np.mean(values ** 2))) if len(values) else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="probe file of one span")
    parser.add_argument("--start", type=int, default=0, help="first slot compared")
    parser.add_argument("--stop", type=int, default=1 << 30, help="slot after the last compared")
    parser.add_argument("--receiver", action="store_true",
                        help="also replay timing recovery, FFE, slicer, decoder and descrambler")
    parser.add_argument("--no-training-gate", action="store_true",
                        help="the model's FFE and DFE adapt on every training symbol")
    parser.add_argument("--error-limit", type=float, default=None,
                        help="largest data-mode slicer error rms (units of 2048 per level)")
    parser.add_argument("--data-symbols", type=int, default=0,
                        help="fewest data-mode decisions that the trace must hold")
    arguments = parser.parse_args()

    trace = Trace(arguments.trace)
    print("trace %s" % arguments.trace)
    checks, offsets_rc, offsets_ec, count = replay_front(trace, arguments.start, arguments.stop)
    print("%d active slots; interpolated sample %s cycles and echo-cancelled sample %s cycles "
          "after slot cycle 0" % (count, offsets_rc, offsets_ec))
    passed = all([check.report() for check in checks])
    if len(offsets_rc) != 1 or len(offsets_ec) != 1:
        print("outputs are not at one slot cycle, so slots and outputs are paired wrongly")
        passed = False

    decisions = trace.records["D"]
    data = [error for _, _, _, error, _, mode in decisions if mode == MODE_DATA]
    training = [error for _, _, _, error, _, mode in decisions if mode == MODE_TRAINING]
    print("ADC latency %.1f cycles modulo one symbol" % adc_latency(trace))
    print("slicer error rms %.0f over %d data symbols, %.0f over the last 500 training symbols"
          % (rms(data), len(data), rms(training[-500:])))
    freq = np.array([fields[5] for fields in trace.records["S"][-2000:]], dtype=np.float64)
    print("timing recovery finds the far end at %+.1f ppm (last 2000 symbols)"
          % ((2.0 ** 24 / np.mean(freq) - 1.0) * 1e6))
    if len(data) < arguments.data_symbols:
        print("only %d data-mode decisions, %d needed" % (len(data), arguments.data_symbols))
        passed = False
    if arguments.error_limit is not None and not rms(data) <= arguments.error_limit:
        print("data-mode slicer error rms %.0f above %.0f" % (rms(data), arguments.error_limit))
        passed = False
    if arguments.receiver:
        checks, rtl_count, model_count = replay_receiver(trace, not arguments.no_training_gate)
        print("receiver: %d RTL decisions, %d model decisions" % (rtl_count, model_count))
        passed = all([check.report() for check in checks]) and passed
    print("REPLAY %s" % ("MATCH" if passed else "MISMATCH"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
