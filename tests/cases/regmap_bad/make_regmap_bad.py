#!/usr/bin/env python3
# ============================================================================
# make_regmap_bad.py : interface document with four register map faults
# ============================================================================

import sys

source, out = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Each fault keeps the columns of its table
faults = [
    # TIMING_FREQ reset as 0
    ("TIMING_FREQ [31:0] freq          RO     0x01000000",
     "TIMING_FREQ [31:0] freq          RO     0         "),
    # MU_FFE read only
    ("[7:4]  mu_ffe        RW     0xA", "[7:4]  mu_ffe        RO     0xA"),
    # Chip IRQ_MASK one bit short
    ("IRQ_MASK    [2:0]  mask      RW", "IRQ_MASK    [1:0]  mask      RW"),
    # A write of 3 to MODE taken
    ("A write of 3 is ignored, and so is a", "A write of 3 is taken, and so is a  "),
]
for old, new in faults:
    if text.count(old) != 1:
        sys.exit(f"make_regmap_bad: '{old}' is not in {source} exactly once")
    text = text.replace(old, new)

with open(out, "w") as handle:
    handle.write(text)
