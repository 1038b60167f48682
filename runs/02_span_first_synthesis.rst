=======================================
Run 02: first synthesis of the span RTL
=======================================

This was the first run of ``rtl/span`` once ``h2r_span.sv`` elaborated. The
RTL was still changing, so later runs synthesize later versions of it.

1. Cell counts
==============

The following table gives the counts of ``synth_stat.txt`` and of the placed
database.

============================== ============ ===========
Figure                         Synthesized  Placed
============================== ============ ===========
Cells, buffers included        42,070       40,595
ABC buffers                    8,310        removed
Cells without ABC buffers      33,760
Flops                          5,011        5,011 (scan)
Register-level clock gates     129          129
Standard-cell area             517,000 um2
============================== ============ ===========

The plan counts 14,000 cells for each span, so the span is 2.4 times its
plan. The floorplan generator sized the column from this area at a channel
density of 0.60, and the column came out 2,533 um tall against 1,560 um in
the plan.

2. Timing
=========

Detailed placement without timing repair read::

    tns max -6667.45
    wns max -8.41

and the stock post-placement repair (``repair_timing -repair_tns 100``, 113 s)
left::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -1454.22
    wns max -2.25

Two kinds of path made up the misses. The logic paths were led by
``u_viterbi.butterfly[0]`` to a register-level clock gate of
``best_metric`` and ``best_state`` (58 gates), ``u_timing_rec.step`` to
``product`` (46 gates) and the lane multipliers behind ``u_tap.a_rdata``
(39 gates). About 3,900 endpoints were ``scan_en`` through its fanout tree to
the scan flops' ``SCE`` pins, up to -1.88 ns.

3. Fixes
========

The ``scan_en`` paths are the flow's own. The flow leaves ``scan_en`` free so
that the shift paths get hold repair, but ``scan_en`` only changes in shift,
which sign-off times at 50 ns. The flow's functional constraints now give it
a multicycle of 5, inside the branch that sign-off does not read.

Placement repair became part of ``flow-span-place`` (``place.sh``), so that
the placed figures and the clock tree start from repaired logic. The paths
in the logic went to the RTL owners.

The following table gives the figures before and after, both at the slow
corner with ideal clocks.

====================== ============== ================
Figure                 No repair      Post-place repair
====================== ============== ================
WNS                    -8.41 ns       -2.25 ns
TNS                    -6,667.45 ns   -1,454.22 ns
Worst hold             -0.64 ns       0.00 ns
====================== ============== ================

Global route was not run on this version.
