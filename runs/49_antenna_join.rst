===================================================
Run 49: antenna diodes joined below the span's metal
===================================================

Run 49 is run 48's top, taken from its antenna stage's database through a
new stage, ``flow-top-antenna-join`` (commit 668998c), and then through the
top's finishing, GDS and fill stages again, in run 48's build folder with
eight threads. The span is run 48's, unchanged: every span stage and the
top's stages up to the antenna stage printed ``inputs unchanged``.

1. Cause
========

Run 48's strict antenna copy marked one net (``47_antenna_margin.rst``,
section 7): the top hold buffer ``hold525`` on ``span_b_rdata[6]``, at a
cumulative Metal3 ratio of 240.0 against 200. The antenna stage's diode on
that net stood 7.5 um from the buffer, but its route joined the buffer's
Metal3 trunk only through Metal4. The copy counts a diffusion only on the
layers that join it to the gate, and it adds the span's own wiring behind
the pin (Metal3), which the router does not see: the router read 56.7 on
that pin.

2. Change
=========

``flow/scripts/antenna_join.tcl`` reads the router's verbose report
(``check_antennas -verbose``). For each gate and layer, the report gives
the cumulative ratio it requires: the plain 200 while no diffusion of the
net is joined to the gate through that layer and the ones below it, and
7,854 or more once one is (in run 49's reports). For each standard-cell load of a span output,
the stage reads that figure on the lowest layer of the span's pin. A load
that has the plain ratio there gets an ``sg13g2_antennanp`` placed at its
pin (legalised with every other cell locked), its net is routed again, and
the reading is repeated, up to three rounds. A load still without a joined
diode after that stops the stage. ``make check-antenna-join JOIN_ODB=...``
runs the same reading alone on any of the top's databases and fails where
a load has no joined diode.

On run 48's antenna stage database (``5_5_antenna.odb``), the reading
took 8.5 s and failed on three of the 106 loads, which is the bad input
that it must fail::

    antenna_join: 106 loads of h2r_span outputs read, 3 without a diode joined at the block pin's layer
    antenna_join: hold507/A   on span_b_rdata\[25\]   Metal3 requires 200.00: no diffusion joined
    antenna_join: hold482/A   on span_b_rdata\[29\]   Metal3 requires 200.00: no diffusion joined
    antenna_join: hold525/A   on span_b_rdata\[6\]    Metal3 requires 200.00: no diffusion joined
    Error: antenna_join.tcl, 179 antenna_join: FAIL, 3 loads without a joined diode

``hold525`` is the net that the strict copy marked. The copy did not mark
the other two on run 48, so their ratios there were under 200; the stage
treats them the same way, since it cannot read the span's metal behind the
pin.

3. Run 49
=========

The stage took 11.5 minutes, and the top's stages to the filled GDS 24
minutes in all.

========= ======================== ============================ ===========================
Round     Load                     Diode, placed at (um)        Joined after the route
========= ======================== ============================ ===========================
1         ``hold525/A`` (1373.40,  ``antenna_join_2``           yes
          799.62)                  (1377.12, 801.36)
1         ``hold507/A`` (1371.48,  ``antenna_join_0``           yes
          976.99)                  (1368.48, 994.14)
1         ``hold482/A`` (1359.48,  ``antenna_join_1``           no
          1014.78)                 (1354.08, 1020.60)
2         ``hold482/A``            ``antenna_join_3``           yes
                                   (1352.64, 1020.60)
========= ======================== ============================ ===========================

The router ended each round with no violation and needed no antenna
repair round. After the second round none of the 106 loads was left, and
the same reading on the final database (``6_final.odb``) passes in 8.6 s.
In the final DEF, ``span_b_rdata[6]`` is routed on Metal1 to Metal3 alone:
the buffer's input, both diodes and span B's pin are joined on Metal2 and
Metal3. ``span_b_rdata[29]`` is also routed on Metal1 to Metal3 alone.

The ECO's extraction after the stage reads setup +0.610 ns (after the
antenna stage: +0.611 ns), 17 slew and 15 capacitance items in the flow's
two-corner session (the same counts as after the antenna stage; sign-off,
one corner at a time, passes both), and hold -1.642 ns, which is the
two-corner session's misreading of the top's divided clocks (README,
run records from run 41 on).

4. Checks of run 49
===================

All ran on run 49's databases in run 48's build folder, beside the release
run of section 5.

================================= ======================================================
Check                             Result
================================= ======================================================
``signoff run`` on the top        **SIGNOFF PASS**, 30 checks, 72.7 minutes at -j 5, with
                                  ``--record``: setup +0.610 ns, hold +0.085 ns (fast
                                  corner), IR drop VSS 0.784% and VDD 0.649%, cell area
                                  59,907.9 um2 (run 48: 59,886), DRC 4,356 s, mutants
                                  86.7% / 90%, gate simulation 24 of 24
``make own-antenna``              PASS, no marker (run 48: one net, 10 markers), 5,868 s
                                  with four threads; the cumulative ratio step ran on
                                  one core
``make own-power-ratio``          PASS in 1,931 s: idle 6.0% (3.781 against 62.663 mW of
                                  standard cells), one span 43.3% of core power (38.497
                                  against 88.885 mW; standard cells alone 51.3%)
``make own-flat-timing``          PASS: setup +0.128 ns, hold +0.086 ns; across the span
                                  edges setup +0.481 ns and hold +0.189 ns
``make own-scan``                 PASS: 3 chains (two through the spans, 5,663 and 5,606
                                  flops), capture bits all equal, scan_en assertion held
``make own-checks``               PASS: clock gates 98.6%, flat utilization 52.3%, reset
                                  X check
``make own-netlist-runs``         PASS: on the power check's simulation of both levels'
                                  final netlists, the data run's latency is 30.98 symbols
                                  from A to B and 30.56 from B to A, and the bist run
                                  passes with 112 checks (15 s)
``make check-antenna-join``       PASS on ``6_final.odb``; FAIL on run 48's
                                  ``5_5_antenna.odb`` (section 2)
``make handoff``                  PASS, 21 views, the top's from run 49
``make pinout``                   PASS, 55 pads; no change but the run's number
================================= ======================================================

The span's sign-off of run 48 (SIGNOFF PASS, 28 checks) stands for run 49,
whose span is run 48's.

``signoff run --release`` on run 49's top, into a folder of its own
(-j 6, 64 minutes, beside the release run of section 5), gave **SIGNOFF
PASS** with 31 checks, its record item included (18 figures equal to
``runs/signoff.csv``); DRC took 3,856 s with the span as a black box that
passed in run 48's span release run.

5. Release run
==============

``make signoff`` from a clean clone of commit 668998c, with an empty build
folder of its own, started at 22:28 and runs its steps side by side where
their inputs allow (``flow/scripts/signoff_all.sh``). It was not finished
when this record was written. Its span stages so far give the same
databases as run 48's, byte for byte up to the ECO (MD5 of ``5_1_grt.odb``,
``5_2_route.odb`` and ``5_4_eco.odb``), with eight threads and beside the
checks of section 4:

=============================== ======== ============ ==============
Span stages                     Ended    Minutes here Minutes, run 48
=============================== ======== ============ ==============
synthesis                       22:30    2            not read
floorplan to global route       22:58    28           22
detailed route                  01:23    145          133
ECO                             03:01    98           75
antenna                         03:39    38           24
=============================== ======== ============ ==============

The antenna stage's database (``5_5_antenna.odb``) is not byte-identical
to run 48's: it has the same size (75,217,431 bytes) and its
log gives the same figures (66 diodes on 59 nets, one round of the
router's repair, setup +0.143 ns, hold +0.013 ns, no slew and two
capacitance items in the stage's two-corner reading), but another MD5.
Where the two differ was read the next morning: the DEF written from
each database by ``write_def`` (52,224,088 bytes each) is identical, and
the stage's SPEF differs only in its ``*DATE`` line. The databases first
differ 18,974,323 bytes in, in data that the DEF does not carry; the
design (cells, placement, wires and vias) is the same.

The run here shared the machine with the checks of section 4; what ran
beside run 48's stages was not read.
