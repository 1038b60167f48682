#!/usr/bin/env python3
# ==============================================================================
# generate_vectors.py : far-end ADC vectors for the testbench cases
# ==============================================================================

import argparse
import os
import sys

# One BLAS thread, because the model's integer sums gain nothing from more
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from h2r.far_end import (ADC_RATE_HZ, LOCAL_BAUD, PULSE_SPAN,  # noqa: E402
                         Channel, DacEcho, FarEnd)
from h2r.tx_encoder import MODE_TRAINING, Transmitter  # noqa: E402

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Training and payload seeds of each far end are derived from the case seed.
# Every far end is silent for quiet_symbols, while the span trains its echo
# canceller from the host schedule, and then starts its training.
SCHEDULE = (
    (0, 0x0FFF, 0x00FF),
    (300, 0x0FF6, 0x00FF),
    (1900, 0x0CAF, 0x0064),
)

# MODE is written to data this many far-end symbols after the cursor of the
# first data symbol reaches the ADC port. With fewer, a training symbol is
# decoded in data mode and can start an error event.
MODE_DATA_DELAY = 4

CASES = {
    "workload": dict(
        quiet_symbols=2000, train_symbols=20000, data_symbols=0, ppm_a=50.0, ppm_b=-50.0,
        seed=0x1A2B, isi=(1.0, 0.08, -0.04, 0.02),
        echo_delays=(5, 6, 7, 8, 9), echo_gains=(6.0, -2.5, 1.2, -0.6, 0.3),
        description="Both far ends in training only, sustained full load"),
    "data": dict(
        quiet_symbols=2000, train_symbols=1000, data_symbols=11000, ppm_a=50.0, ppm_b=-50.0,
        seed=0x2C3D, isi=(1.0, 0.08, -0.04, 0.02),
        echo_delays=(5, 6, 7, 8, 9, 10), echo_gains=(6.5, -3.0, 1.5, -0.8, 0.4, -0.2),
        description="Training then TC-PAM16 data, decision error rate"),
    "offset": dict(
        quiet_symbols=2000, train_symbols=1000, data_symbols=11000, ppm_a=1000.0, ppm_b=-1000.0,
        seed=0x3E4F, isi=(1.0, 0.06, -0.03),
        echo_delays=(6, 7, 8, 9, 10), echo_gains=(5.0, -3.0, 1.6, -0.8, 0.4),
        description="Far ends at +-1000 ppm, elastic store slips"),
    "long": dict(
        quiet_symbols=2000, train_symbols=1000, data_symbols=16000, ppm_a=-50.0, ppm_b=50.0,
        seed=0x5B6C, isi=(1.0, 0.08, -0.04, 0.02),
        echo_delays=(5, 6, 7, 8, 9, 10), echo_gains=(6.5, -3.0, 1.5, -0.8, 0.4, -0.2),
        description="Long data run outside CI, far-end ppm signs opposite to data"),
    "tail": dict(
        quiet_symbols=4000, train_symbols=8000, data_symbols=0, ppm_a=0.0, ppm_b=0.0,
        seed=0x4A5B, isi=(1.0, 0.05),
        echo_delays=(188, 380), echo_gains=(0.6, -0.5),
        description="Training only at 0 ppm, echo tail convergence"),
}

# Cursor phase of each span against the ADC grid, in ADC samples
PHASE_A = 0.37
PHASE_B = 0.81


def derived_seeds(seed):
    def fold(value):
        value &= 0x7FFF
        return value if value else 0x7FFF
    return {
        "train_seed_a": fold(seed * 3 + 0x0101),
        "train_seed_b": fold(seed * 5 + 0x0202),
        "payload_seed_a": fold(seed * 7 + 0x0303),
        "payload_seed_b": fold(seed * 11 + 0x0404),
    }


def build_span(case, ppm, phase, train_seed, payload_seed):
    far_end = FarEnd(case["train_symbols"], case["data_symbols"],
                     train_seed, payload_seed, case.get("precoder_taps"),
                     case["quiet_symbols"])
    channel = Channel(ppm, case["isi"],
                      first_time=PULSE_SPAN * ADC_RATE_HZ / LOCAL_BAUD + phase,
                      noise_rms=case.get("noise_rms", 0.0))
    return far_end, channel


def echo_peak(case, symbols=3000):
    """Largest echo of the span's own training sequence, in ADC counts."""
    transmitter = Transmitter()
    transmitter.set_mode(MODE_TRAINING)
    transmit = [transmitter.next_sample() for _ in range(symbols)]
    echo = DacEcho(case["echo_delays"], case["echo_gains"])
    samples = int((symbols - 16) * ADC_RATE_HZ / LOCAL_BAUD)
    return max(abs(echo(index, transmit)) for index in range(samples))


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def generate_case(name, case, out_dir, command):
    seeds = derived_seeds(case["seed"])
    training = case["quiet_symbols"]
    data = training + case["train_symbols"]
    symbols = data + case["data_symbols"]
    spans = {
        "a": build_span(case, case["ppm_a"], PHASE_A,
                        seeds["train_seed_a"], seeds["payload_seed_a"]),
        "b": build_span(case, case["ppm_b"], PHASE_B,
                        seeds["train_seed_b"], seeds["payload_seed_b"]),
    }
    sample_count = max(channel.sample_count(symbols) for _, channel in spans.values())

    case_dir = os.path.join(out_dir, name)
    os.makedirs(case_dir, exist_ok=True)
    header = "// made by %s (case %s)" % (command, name)

    info = {}
    for span, (far_end, channel) in spans.items():
        adc = channel.adc_samples(far_end.samples, sample_count)
        write_lines(os.path.join(case_dir, "far_%s.hex" % span), header,
                    ("%04x" % (int(value) & 0xFFFF) for value in adc))
        write_lines(os.path.join(case_dir, "payload_%s.hex" % span), header,
                    ("%x" % triplet for triplet in far_end.payload))
        # -1 marks a case without data symbols
        info["first_training_time_" + span] = "%.4f" % channel.symbol_time(training)
        if case["data_symbols"]:
            first_data = channel.symbol_time(data)
            info["first_data_sample_" + span] = int(round(first_data))
            info["first_data_time_" + span] = "%.4f" % first_data
        else:
            info["first_data_sample_" + span] = -1
            info["first_data_time_" + span] = "-1"
        info["first_symbol_time_" + span] = "%.4f" % channel.symbol_time(0)
        info["peak_" + span] = int(abs(adc).max())

    keys = [
        ("samples", sample_count),
        ("ppm_a", "%+.1f" % case["ppm_a"]),
        ("ppm_b", "%+.1f" % case["ppm_b"]),
        ("quiet_symbols", case["quiet_symbols"]),
        ("train_symbols", case["train_symbols"]),
        ("data_symbols", case["data_symbols"]),
        ("first_data_sample_a", info["first_data_sample_a"]),
        ("first_data_sample_b", info["first_data_sample_b"]),
        ("first_data_time_a", info["first_data_time_a"]),
        ("first_data_time_b", info["first_data_time_b"]),
        ("first_symbol_time_a", info["first_symbol_time_a"]),
        ("first_symbol_time_b", info["first_symbol_time_b"]),
        ("first_training_time_a", info["first_training_time_a"]),
        ("first_training_time_b", info["first_training_time_b"]),
        ("seed", "0x%04x" % case["seed"]),
    ]
    keys += [(key, "0x%04x" % value) for key, value in seeds.items()]
    keys += [
        ("isi", " ".join("%g" % tap for tap in case["isi"])),
        ("precoder_taps", "0" if not case.get("precoder_taps") else
         " ".join("%d" % tap for tap in case["precoder_taps"])),
        ("noise_rms", "%g" % case.get("noise_rms", 0.0)),
        ("peak_a", info["peak_a"]),
        ("peak_b", info["peak_b"]),
        ("echo_delays", " ".join("%d" % delay for delay in case["echo_delays"])),
        ("echo_gains", " ".join("%g" % gain for gain in case["echo_gains"])),
        ("echo_peak", echo_peak(case)),
    ]
    keys += [("schedule", "%d 0x%04x 0x%04x" % entry) for entry in SCHEDULE]
    keys += [("mode_data_delay", MODE_DATA_DELAY if case["data_symbols"] else -1)]
    keys += [
        ("generator", command),
        ("description", case["description"]),
    ]
    with open(os.path.join(case_dir, "case.txt"), "w") as handle:
        for key, value in keys:
            handle.write("%-20s %s\n" % (key, value))
    return case_dir


README = """\
=================
Test Case Vectors
=================

Every file in the case folders of section 2 is made by the following
command, which rebuilds them exactly because every seed is fixed.

::

   python3 {command}

The hex files carry the command as a comment in their first line, which
``$readmemh`` skips. ``case.txt`` carries it under the key ``generator``.
In a case without data symbols the payload files hold only that comment.

1. Files
========

The following table gives the files of each case folder.

================= ============================================================
File              Contents
================= ============================================================
far_a.hex         One 16-bit ADC sample per line (4 hex digits, two's
                  complement), the far-end signal into span A's ADC port.
                  Sample 0 is the first ADC frame after reset.
far_b.hex         The same for span B
payload_a.hex     One triplet {{b2, b1, b0}} per line (one hex digit), one per
                  far-end data symbol of span A's far end, from the first
                  data symbol, before scrambling
payload_b.hex     The same for span B
case.txt          Lines of key and value, described in the reference model
                  datasheet
================= ============================================================

2. Cases
========

The following table gives the cases in far-end symbols. Each far end is
silent for the quiet symbols, then trains and then sends data.

{table}
"""


def readme_table():
    rows = [("Case", "Quiet", "Training", "Data", "ppm A", "ppm B", "Use")]
    for name, case in CASES.items():
        rows.append((name, str(case["quiet_symbols"]), str(case["train_symbols"]),
                     str(case["data_symbols"]),
                     "%+g" % case["ppm_a"], "%+g" % case["ppm_b"], case["description"]))
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    command = "model/generate_vectors.py --out %s" % arguments.out
    names = arguments.case or list(CASES)
    if arguments.case:
        command += "".join(" --case %s" % name for name in names)
    os.makedirs(arguments.out, exist_ok=True)
    if not arguments.case:
        with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
            handle.write(README.format(command=command, table=readme_table()))
    for name in names:
        case_dir = generate_case(name, CASES[name], arguments.out, command)
        sizes = ", ".join("%s %d" % (entry, os.path.getsize(os.path.join(case_dir, entry)))
                          for entry in sorted(os.listdir(case_dir)))
        print("%-9s %s" % (name, sizes))


if __name__ == "__main__":
    main()
