#!/usr/bin/env python3
# ==============================================================================
# make_trace.py : faulted span trace for long-data-bad
# ==============================================================================

import argparse
import sys

KEPT_SLOTS = 600
FAULT_SLOT = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="span B trace of make long-data (build/long_data/data_b.txt)")
    parser.add_argument("--out", default="tests/cases/long_data_bad/trace_b.txt")
    arguments = parser.parse_args()

    # Keep the trace up to active slot KEPT_SLOTS, before data mode
    lines = []
    slots = 0
    received = 0
    with open(arguments.source) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "P" and slots_active(lines):
                slots += 1
                if slots > KEPT_SLOTS:
                    break
            if fields and fields[0] == "R":
                received += 1
                # One interpolated sample one count high
                if received == FAULT_SLOT:
                    fields[2] = str(int(fields[2]) + 1)
                    line = " ".join(fields) + "\n"
            lines.append(line)
    if slots <= KEPT_SLOTS or received < FAULT_SLOT:
        sys.exit("make_trace: %s is too short" % arguments.source)

    with open(arguments.out, "w") as handle:
        handle.write("# made by tests/cases/long_data_bad/make_trace.py from the span B trace of "
                     "make long-data, interpolated sample %d one count high\n" % FAULT_SLOT)
        handle.writelines(lines)
    return 0


def slots_active(lines):
    """True once a symbol record shows a mode other than idle."""
    for line in reversed(lines):
        if line.startswith("S "):
            return line.split()[2] != "0"
    return False


if __name__ == "__main__":
    sys.exit(main())
