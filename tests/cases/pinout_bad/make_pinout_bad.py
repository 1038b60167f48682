#!/usr/bin/env python3
# ============================================================================
# make_pinout_bad.py : pad list with three faults for pinout.py
# ============================================================================

import json
import sys

source, out = sys.argv[1], sys.argv[2]
with open(source) as handle:
    layout = json.load(handle)
pads = {pad["instance"].rsplit(".", 1)[-1]: pad for pad in layout["pads"]}

# Two ADC data pads of span A swapped on the west edge
first, second = pads["u_pad_adc_a_data3"], pads["u_pad_adc_a_data2"]
first["bond"], second["bond"] = second["bond"], first["bond"]

# scan_en on an output pad cell
pads["u_pad_scan_en"]["cell"] = "sg13g2_IOPadOut30mA"

# One supply pad left out
layout["pads"].remove(pads["u_pad_vdd_south1"])

layout["generator"] = ("tests/cases/pinout_bad/make_pinout_bad.py on the pad list of top run 35 "
                       "(scripts/pinout.py --dump)")

with open(out, "w") as handle:
    json.dump(layout, handle, indent=1)
    handle.write("\n")
