==========================
Run 01: span flow bring-up
==========================

The span flow was brought up before ``rtl/span/h2r_span.sv`` existed, on a
bring-up netlist, not kept, that had exactly the span's ports and its five SRAM
wrappers and about 16,000 cells. Synthesis gave 16,148 cells with 1,284
flops, 16 register-level clock gates and the 7 unit gates of that netlist.
Four faults of the flow scripts showed up on the way to detailed placement.

1. Cause and fix
================

The grid check after ``pdngen`` stopped the floorplan stage::

    [WARNING PSM-0039] Unconnected instance u_hist.g_256x32.u_macro_1004/VDD at location (455.627um, 7.443um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The standard cells are not placed at that point, so every one of them is an
unconnected instance. ``check_power_grid`` now runs with ``-floorplanning``,
which holds only fixed instances (the SRAMs) to the grid.

``place_macro`` moved every SRAM to align some of its pins to the tracks::

    [WARNING MPL-0002] Could not align all pins of the macro g_lane\[0\].u_tap.g_256x32.u_macro to the track-grid. 9 out of 368 pins were aligned.

The SRAM pins do not share one 0.48 um pitch, so no shift aligns them all,
and the 0.08 um shift took the origins off the site grid, which
``check_floorplan.py`` reported as ``FAIL  macro tap0: on the site and row
grid`` for all five. The generated placement now uses ``place_macro -exact``
at origins on the site and row grid.

At global placement ``check_floorplan.py`` found 972 cells inside the 20 um
halos, because cut rows alone do not keep the global placer out. Hard
placement blockages over each halo then made the macro placer stop::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The halo blockages were moved from ``MACRO_PLACEMENT_TCL`` to
``POST_MACRO_PLACE_TCL``. Global placement still overlaps blocked area by
its residual overflow (800 cells on the first real netlist), so the check
holds rows and blockages at global placement and every cell only after
legalization.

2. Results
==========

The following table gives the figures of the last bring-up placement, from
``3_detailed_place.rpt`` at the slow corner with ideal clocks and no timing
repair.

======================== ==================
Figure                   Value
======================== ==================
Instances after resize   17,880
Design utilization       60%
WNS                      -5.20 ns
TNS                      -1,364.02 ns
======================== ==================

The timing of this netlist says nothing about the design, and its database
was replaced by the real span's. Global route was not run.
