=================================
Run 31: density fill of the top
=================================

The top's final GDS of run 30 (``h2r_top``, 3177 x 3177 um) had no fill,
and the kit's density deck failed eight global rules and gave 150 window
markers on it. ``flow/scripts/top_fill.py`` now adds fill shapes on the kit's
filler datatypes to the top cell, as plain shapes, and ``make top-fill``
runs it from ``6_final.gds`` to ``6_final_filled.gds``.
The seal ring and the cell hierarchy are not changed.

1. Fill
=======

Metal fill is placed everywhere inside the seal ring, over cells as well,
in tiles of 200 um on eight threads. Front-end fill (Activ and GatPoly) is
placed only outside every cell outline, 0.2 um clear of it. Every
instance counts as a cell here, the vias of the top included, except the
seal ring, whose cell is as large as the die. Fill is placed at the optimum
position of each row and then moved onto the 5 nm grid, so every keep-out
below is one grid step larger than its rule.

The following table gives the fill shapes and the distances kept. Rules are
those of the kit's layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.23 and
5.26.

============= ============================ =========== ================================
Layer         Fill shapes (um)             Space (um)  Keep-out (um)
============= ============================ =========== ================================
Activ         5.0 x 5.0, then 3.4 x 3.4    1.0         1.1 from Activ, GatPoly, Cont,
                                                       pSD, nSD:block, SalBlock, NWell,
                                                       nBuLay, TRANS, 1.5 from
                                                       PWell:block
GatPoly       5.0 x 1.8, then 0.8 x 2.4    0.8         as Activ, and 1.1 from Activ fill
Metal1 to 5   3.5, 2.0 and 1.0 squares     0.6         0.42 from the same metal, 0.6 from
                                                       metal wider than 10 um, 1.0 from
                                                       TRANS
TopMetal1, 2  5.0 x 10.0                   3.05        3.0 from the same metal, 4.9 from
                                                       TRANS
============= ============================ =========== ================================

No fill goes over Passiv, a nofill layer or NoMetFiller. Each Activ
square has a GatPoly bar 1.1 um above it, and neither fill forms a gate.
Where a pair does not fit, the smaller shapes fill what is left.
Because the fill shifts rows against each other, two shapes of one layer
can come closer than their pitch, and the script drops the second shape of
every such pair (about 500 of 2.5 million, mostly on Metal2 and Metal3).

2. Densities
============

The following table gives the global densities from the kit's density
deck, before the fill (the deck's earlier run on run 30's GDS) and after.

========== ============ =========== ========== ========
Layer      Before (%)   After (%)   Limit (%)  Result
========== ============ =========== ========== ========
Activ      30.13        35.31       35 to 55   pass
GatPoly    11.68        13.57       15 min     fail
Metal1     26.41        48.80       35 to 60   pass
Metal2     12.63        42.06       35 to 60   pass
Metal3     27.71        49.69       35 to 60   pass
Metal4     25.79        54.39       35 to 60   pass
Metal5     24.35        54.42       35 to 60   pass
TopMetal1  34.35        45.01       25 to 70   pass
TopMetal2  24.50        43.82       25 to 70   pass
========== ============ =========== ========== ========

The window rules (800 x 800 um, 400 um step) went from 150 markers to
six, and every metal window passes. Six Activ windows and the global
GatPoly rule remain::

    AFil.g2 window_bbox_um : (1200.000,1600.000) - (2000.000,2400.000)  ratio_percent : 18.448
    AFil.g2 window_bbox_um : (1200.000,2000.000) - (2000.000,2800.000)  ratio_percent : 18.983
    GFil.g  layer_area_um2 : 1369188.203                                ratio_percent : 13.565

The six Activ windows lie over the middle of the die (x from 800 to
2400 um), where the top's core between the two spans is covered by
``sg13g2_fill_2`` cells. These carry 21.5% Activ and 23.5% GatPoly, and no
front-end fill may go over them.

GatPoly cannot reach 15% together with Activ at 35%. The area outside
every cell outline and every keep-out is 1.24 mm2: a band of about 33 um
between the seal ring and the bond pads, the gaps between the pads, a band
of about 20 um inside the pad ring and one of about 9 um around each span.
Activ needs 0.492 mm2 more and GatPoly 0.335 mm2, together 67% of that
area. The densest legal pattern covers 69% of an open area, and the narrow
bands leave 58% in practice (0.523 mm2 Activ and 0.191 mm2 GatPoly). Activ
was given the area first, because its window rules also depend on it.
GatPoly stays 1.43% (0.145 mm2) short. It can only be met by more GatPoly
in the core, for example filler or decoupling cells with more poly in the
top's rows.

3. Checks
=========

The fill-rule tables and the grid check of the kit's main deck
(``activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler
offgrid``, FEOL and BEOL tables off, deep mode, four threads) were run on
the whole filled GDS. AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d,
GFil.e, M1Fil.c to M5Fil.c, M1Fil.a2 to M5Fil.a2, TM1Fil.c, TM1Fil.a1,
TM2Fil.c and TM2Fil.a1 have no markers, and no filler layer is off grid.
The 204 off-grid Metal1 pin shapes it reports are in the input.

A first version had 6 TM1Fil.c and TM2Fil.c markers 0.4 nm short of 3 um
at 45-degree edges, where the sized keep-out had been rounded, and about
95,000 off-grid markers on the filler layers. The extra grid step on every
keep-out and the move onto the grid removed both.

A flat check of the output confirmed that every fill shape is in the top
cell, that no Activ or GatPoly fill touches a cell outline, that fill of
one layer keeps its space in the table above and that no fill lies outside
the seal ring.

4. Run time
===========

The following table gives the run times on this machine.

============================== ========= =========
Step                           Threads   Time
============================== ========= =========
Fill (``top_fill.py``)         8         4 min
Density deck                   3         18 min
Fill and grid tables           4         19 min
============================== ========= =========

Two runs of the fill on the same input gave byte-identical GDS files.
The filled GDS is 305 MB against 142 MB, with 2.5 million fill shapes.

5. Not checked
==============

* The rest of the kit's main deck was not run on the filled GDS. Fill over
  cells is kept clear by its keep-outs alone.
* LVS and the antenna check were not repeated. Fill is on the filler
  datatypes and floats.
* Timing with the coupling of the metal fill was not extracted. Metal fill
  also lies over the SRAM macros and the spans.
* That the seal ring's cell does not count as a cell outline is an
  assumption of this flow and must be confirmed by sign-off.

On run 35's GDS (``make top-fill``), sign-off's DRC found the same seven
density markers: ``GFil.g`` and six ``AFil.g2`` windows.
