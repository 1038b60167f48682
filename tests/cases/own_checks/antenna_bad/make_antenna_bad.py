#!/usr/bin/env python3
# ============================================================================
# make_antenna_bad.py : gate on a long Metal2 wire, driver on Metal3
# ============================================================================

import argparse

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers of the kit (layer, datatype)
# ----------------------------------------------------------------------------
ACTIV        = (1, 0)
GATPOLY      = (5, 0)
CONT         = (6, 0)
METAL1       = (8, 0)
METAL1_PIN   = (8, 2)
METAL1_LABEL = (8, 25)
METAL2       = (10, 0)
VIA1         = (19, 0)
VIA2         = (29, 0)
METAL3       = (30, 0)

WIRE_LENGTH = 150.0
WIRE_WIDTH  = 0.2
NAME_KEY    = 1


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def gate_cell(layout):
    """NMOS gate of 0.13 x 0.5 um, its input pin A on Metal1 above the active."""
    cell = layout.create_cell("antenna_gate")
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, GATPOLY, 0.435, -0.2, 0.565, 1.0)
    box(cell, layout, GATPOLY, 0.3, 0.8, 0.7, 1.2)
    box(cell, layout, CONT, 0.42, 0.92, 0.58, 1.08)
    box(cell, layout, METAL1, 0.35, 0.85, 0.65, 1.15)
    box(cell, layout, METAL1_PIN, 0.35, 0.85, 0.65, 1.15)
    cell.shapes(layout.layer(*METAL1_LABEL)).insert(db.DText("A", db.DTrans(db.DVector(0.5, 1.0))))
    return cell


def main():
    parser = argparse.ArgumentParser(description="draw the antenna check's bad case or its good twin")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--good", action="store_true",
                        help="join the driver on Metal2, at the wire's own level")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    gate = gate_cell(layout)
    instance = top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans()))
    instance.set_property(NAME_KEY, "victim")

    # Long Metal2 wire from the pin, about 30 um2 over 0.065 um2 of gate
    box(top, layout, VIA1, 0.405, 0.905, 0.595, 1.095)
    box(top, layout, METAL2, 0.35, 0.85, 0.65, 1.15)
    box(top, layout, METAL2, 0.5, 1.0 - WIRE_WIDTH / 2, 0.5 + WIRE_LENGTH, 1.0 + WIRE_WIDTH / 2)

    # Driver diffusion on a Metal2 island, joined to the wire only on Metal3
    far = 0.5 + WIRE_LENGTH
    box(top, layout, ACTIV, far + 2.5, 0.5, far + 3.5, 1.5)
    box(top, layout, CONT, far + 2.92, 0.92, far + 3.08, 1.08)
    box(top, layout, METAL1, far + 2.85, 0.85, far + 3.15, 1.15)
    box(top, layout, VIA1, far + 2.905, 0.905, far + 3.095, 1.095)
    box(top, layout, METAL2, far + 2.85, 0.85, far + 3.15, 1.15)
    if args.good:
        box(top, layout, METAL2, far - 0.15, 0.9, far + 3.15, 1.1)
    else:
        box(top, layout, VIA2, far - 0.095, 0.905, far + 0.095, 1.095)
        box(top, layout, METAL3, far - 0.15, 0.85, far + 3.15, 1.15)
        box(top, layout, VIA2, far + 2.905, 0.905, far + 3.095, 1.095)

    layout.write(args.out)


if __name__ == "__main__":
    main()
