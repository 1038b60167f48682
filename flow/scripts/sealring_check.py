# ============================================================================
# sealring_check.py : the seal ring's extent against the die
# ============================================================================
import sys

import pya

layout = pya.Layout()
layout.read(gds)
box = layout.top_cell().dbbox()
want = (float(width), float(height))
have = (box.width(), box.height())
if abs(have[0] - want[0]) > 0.01 or abs(have[1] - want[1]) > 0.01:
    print(f"sealring_check: ring is {have[0]:.3f} x {have[1]:.3f} um, die is {want[0]:.3f} x {want[1]:.3f} um")
    sys.exit(1)
print(f"sealring_check: ring {have[0]:.3f} x {have[1]:.3f} um")
