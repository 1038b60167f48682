====================
Physical design runs
====================

Each run below is recorded in its own file. Runs 01 and 03 used a
bring-up span netlist that was not kept, and their timing says nothing
about the design. The span RTL changed between runs 02, 04, 06 and 07, so
their cell counts differ; runs 07 to 11 share one version. Runs 10 and 11
tried changes in a separate work area that were then taken out again. Runs
12 and 13 use run 09's grid on the RTL with the three worst placed paths
cut. Runs 15 to 17 ran in separate work areas, and the flow's state is that
of run 16. Overflow is the global router's total over all layers after its
first pass. After the tree, runs 15 to 17 give the repair's own WNS rather
than that of ``report_paths.tcl``. Runs 18 to 21 give the repair's own WNS
and endpoint TNS at every stage, and the overflow of run 21 is that after
25 extra iterations.

The following table gives one row for each run and stage. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, from
placement parasitics, with ideal clocks before the clock tree. Hold is the
worst hold slack at either corner; the top's row of run 09 gives shift at
the fast corner, and that of run 13 the worst of every mode. Area is the
standard-cell area without the SRAMs.

=== ======================= ======== ========= ========= ======== ======= ==========
Run Stage                   WNS (ns) TNS (ns)  Hold (ns) Overflow DRC     Area (um2)
=== ======================= ======== ========= ========= ======== ======= ==========
01  span, placed, no repair -5.20    -1,364.02 not read  not run  not run 235,576
02  span, placed, repaired  -2.25    -1,454.22 0.00      not run  not run 650,725
03  top, placed             not read not read  not read  not run  not run not read
04  span, placed, repaired  -0.20    -3.34     0.00      not run  not run 650,139
05  stopped                 none     none      none      none     none    none
06  span, placed, repaired  -0.25    -1.62     0.00      not run  not run 643,860
06  span, clock tree        -1.34    -4.18     0.05      not run  not run not read
06  top, placed             0.00     0.00      0.01      not run  not run 26,677
06  span, global route      stopped  stopped   stopped   stopped  not run not read
07  span, placed, repaired  -0.35    -1.43     not read  not run  not run 567,423
07  span, clock tree        -0.64    -2.35     0.03      not run  not run 652,690
07  span, global route      not read not read  not read  404      not run 652,690
08  span, placed, repaired  -0.09    -0.58     not read  not run  not run 567,020
08  span, clock tree        -0.03    -0.04     0.05      not run  not run 653,716
08  span, global route      not read not read  not read  486      not run 653,716
09  span, placed, repaired  -0.91    -16.53    not read  not run  not run 567,443
09  span, clock tree        -0.12    -0.89     0.05      not run  not run 653,676
09  span, global route      not read not read  not read  1,079    not run 653,676
09  top, placed, with scan  0.00     0.00      0.11      not run  not run 32,910
10  span, placed, repaired  -0.07    -0.44     not read  not run  not run 567,194
10  span, clock tree        -0.94    -1.09     0.05      not run  not run 654,031
10  span, global route      not read not read  not read  1,478    not run 654,031
11  span, placed, repaired  -0.23    -2.67     not read  not run  not run 567,172
11  span, clock tree        -0.11    -0.68     0.05      not run  not run 652,006
12  span, placed, repaired  -0.42    -1.96     0.00      not run  not run 568,648
13  top, placed, with scan  0.00     0.00      0.12      not run  not run 32,857
14  top, early sign-off     none     none      none      none     none    none
15  span, clock tree        -0.38    not read  0.05      not run  not run not read
15  span, global route      not read not read  not read  1,561    not run not read
16  span, placed, repaired  -0.43    -3.57     not read  not run  not run not read
16  span, clock tree        -0.01    not read  0.05      not run  not run not read
16  span, global route      stopped  stopped   stopped   stopped  not run not read
17  span, placed, repaired  -0.43    -1.02     not read  not run  not run not read
17  span, clock tree        -0.27    not read  0.05      not run  not run not read
17  span, global route      not read not read  not read  0        not run not read
18  span, placed, repaired  -0.01    -0.01     0.00      not run  not run not read
19  span, placed, repaired  -0.95    -7.50     0.00      not run  not run not read
19  span, global route      stopped  stopped   stopped   1,079    not run not read
20  span, placed, repaired  -1.10    -145.00   0.00      not run  not run not read
20  span, clock tree        -2.01    -271.50   0.05      not run  not run not read
21  span, clock tree        -0.66    -3.50     0.05      not run  not run not read
21  span, global route      stopped  stopped   stopped   16,144   not run not read
22  span, clock tree        0.00     0.00      0.05      not run  not run not read
22  span, global route      stopped  stopped   stopped   1,391    not run not read
23  span, global route      -0.46    not read  0.05      0        not run not read
23  span, routed (sign-off) -1.67    -33.45    -0.07     0        0       not read
24  span, clock tree        -1.60    not read  0.10      not run  not run not read
24  span, global route      stopped  stopped   stopped   3,412    not run not read
24  top, early, routed      +1.15    0.00      +0.10     0        0       not read
25  span, clock tree        +0.01    not read  0.10      not run  not run not read
25  span, global route      -1.36    -89.1     -0.01     0        not run not read
25  span, routed (RCX)      -2.70    -22.41    -0.00     0        0       not read
26  span, clock tree        -0.10    -0.20     0.10      not run  not run not read
26  span, global route      -0.50    -10.60    0.06      0        not run not read
26  span, routed (RCX)      -0.94    -6.91     -0.02     0        0       not read
26  span, ECO (sign-off)    -0.52    -3.31     +0.02     0        0       728,275
27  span, clock tree        -0.26    -0.60     0.10      not run  not run not read
27  span, global route      stopped  stopped   stopped   123      not run not read
28  top, routed (sign-off)  +0.91    0.00      -3.62     0        0       not read
30  top, routed (sign-off)  +0.81    0.00      -3.60     0        0       not read
31  top, routed (sign-off)  +0.68    0.00      -4.25     0        0       not read
32  top, routed (sign-off)  +0.47    0.00      -4.87     0        0       not read
33  span, ECO (sign-off)    -0.44    -1.83     +0.10     0        0       733,180
34  top, routed (sdc only)  not read not read  not read  0        0       not read
35  top, routed (sign-off)  +0.38    0.00      +0.08     0        0       not read
36  top, new outline, GRT   +0.28    0.00      -0.12     0        not run not read
37  top, 35 with pad ring   not run  not run   not run   not run  0       not read
38  span, global route      -0.60    -72.4     +0.10     0        not run not read
38  span, ECO (sign-off)    -0.20    -0.65     met       0        0       not read
39  top, routed (sign-off)  -0.02    -0.02     met       0        0       not read
40  span, global route      -0.32    -4.0      +0.10     0        not run not read
40  span, ECO (sign-off)    -0.39    not read  met       0        0       not read
41  top, routed (sign-off)  +0.28    0.00      +0.05     0        0       59,429
42  span, global route      -0.25    not read  +0.10     0        not run not read
42  span, ECO (RCX)         -0.57    -1.29     -0.03     0        0       not read
43  span, global route      -0.23    -1.15     +0.10     0        not run not read
43  span, ECO (sign-off)    -0.09    -0.43     met       0        0       not read
44  span, global route      -0.57    -5.69     +0.09     0        not run not read
44  span, ECO (sign-off)    -0.42    -2.05     -0.07     0        0       not read
44  top, routed (sign-off)  +0.54    0.00      +0.08     0        0       59,431
45  span, ECO (sign-off)    -0.26    -1.36     +0.10     0        0       not read
45  top, ECO (stopped)      +0.56    0.00      -0.43     not read not run not read
46  span, ECO round 1 (RCX) +0.17    0.00      -0.10     0        0       not read
46  span, ECO (sign-off)    +0.23    0.00      +0.01     0        0       not read
46  top, routed (sign-off)  +0.51    0.00      +0.08     0        0       59,828
47  span, antenna (RCX)     +0.13    0.00      +0.07     0        0       not read
48  span, global route      -0.57    -5.69     +0.09     0        not run not read
48  span, antenna (RCX)     +0.13    0.00      +0.07     0        0       not read
48  span, final (sign-off)  +0.13    0.00      +0.10     0        0       not read
48  top, antenna (RCX)      +0.61    0.00      not read  0        0       not read
48  top, final (sign-off)   +0.61    0.00      +0.09     0        0       59,886
49  top, antenna join (RCX) +0.61    0.00      not read  0        0       not read
49  top, final (sign-off)   +0.61    0.00      +0.09     0        0       59,908
50  span, final (sign-off)  +0.13    0.00      +0.10     0        0       730,218
50  top, final (sign-off)   +0.61    0.00      +0.09     0        0       59,908
51  span, clock tree        -0.96    -8.00     +0.10     not run  not run not read
51  span, global route      stopped  stopped   stopped   stopped  not run not read
51  top, global route       +0.49    0.00      not read  0        not run not read
52  span, clock tree        +0.15    0.00      +0.10     not run  not run not read
52  span, global route      -0.34    -6.10     +0.10     0        not run not read
52  span, routed (RCX)      -0.95    -3.00     -0.05     0        0       not read
52  span, ECO (RCX)         +0.23    0.00      +0.05     0        0       not read
52  span, final (sign-off)  +0.23    0.00      +0.01     0        0       730,349
52  top, ECO (RCX)          +0.43    0.00      not read  0        0       not read
53  span, global route      -0.34    -6.10     +0.10     0        not run not read
53  span, routed (RCX)      -0.95    -3.00     -0.05     0        0       not read
53  span, ECO (RCX)         +0.23    0.00      +0.05     0        0       not read
53  span, final (sign-off)  +0.23    0.00      +0.01     0        0       730,349
53  top, ECO (RCX)          +0.43    0.00      not read  0        0       not read
53  top, final (sign-off)  +0.46    0.00      +0.03     0        2       59,414
54  span, global route      -1.48    -47.20    +0.10     0        not run not read
54  span, global route      -0.62    -3.80     +0.10     0        not run not read
54  span, routed (RCX)      -2.27    -13.49    -0.08     0        0       not read
54  span, ECO round 1 (RCX) -3.00    -30.89    -0.00     0        0       not read
55  span, clock tree        +0.20    0.00      +0.10     not run  not run not read
55  span, global route      -0.10    -0.60     +0.05     0        not run not read
55  span, routed (RCX)      -0.15    -0.45     +0.02     0        0       not read
55  span, ECO (RCX)         +0.27    0.00      +0.06     0        0       not read
55  span, final (sign-off)  +0.18    0.00      +0.06     0        0       736,169
55  top, global route       stopped  stopped   stopped   stopped  not run not read
55  top, final (sign-off)   +0.48    0.00      +0.08     0        0       60,826
56  span, clock tree        +0.20    0.00      +0.10     not run  not run not read
56  span, global route      -0.34    -0.76     +0.10     0        not run not read
56  span, routed (RCX)      -0.71    -4.59     -0.06     0        0       not read
56  span, ECO (RCX)         +0.26    0.00      +0.10     0        0       not read
56  span, final (sign-off)  +0.26    0.00      +0.10     0        0       739,731
56  top, antenna join       stopped  stopped   stopped   0        0       not read
56  top, final (sign-off)   +0.48    0.00      +0.02     0        0       60,180
57  span, ECO (RCX)         +0.26    0.00      +0.10     0        0       not read
57  span, antenna join      +0.26    0.00      +0.10     0        0       not read
57  span, final (sign-off)  +0.26    0.00      +0.10     0        0       740,079
57  top, final (sign-off)   not read not read  -0.01     0        0       not read
57  top, patched (sign-off) +0.36    0.00      +0.01     0        0       60,122
58  top, patched (sign-off) +0.37    0.00      +0.01     0        0       60,138
59  span, final (sign-off)  +0.26    0.00      +0.10     0        0       740,079
59  top, patched (sign-off) +0.37    0.00      +0.01     0        0       60,138
=== ======================= ======== ========= ========= ======== ======= ==========

From run 24 on, WNS and TNS after the clock tree and after global route are
the repair's own figures (TNS as the endpoint TNS), with propagated clocks.
The routed rows of runs 25 and 26 come from the ECO round's extraction,
with wire capacitance scaled by 1.12 at the slow corner as sign-off does;
run 25's is at the typical scale. The sign-off rows give sign-off's worst
setup and hold over every mode and corner, and its TNS. The top's hold is
that of the DAC domains (records of runs 28 to 30). The area of run 26 is
sign-off's cell area of the span (standard cells and SRAMs). Run 24's
early top used the views of run 24's clock tree and four threads. Run 29
differed from run 30 only in the scan-enable tree and is not listed.

Runs 31 to 35 were built in this order. Run 33 is run 26's route with
three ECO rounds; runs 34 and 35 use its views. Sign-off's timing of runs
31 and 32 is ``--only slack,clocks,electrical`` (records of runs 31 to 35
in ``32_top_clocks.rst``); run 34's constraints failed sign-off's sdc check
and its timing was not read further. Run 31 of the fill record is the fill
on run 30's GDS.

Run 36 is the top on the outline of RTL freeze (die 2,686 by 3,078 um)
with run 33's span views, from synthesis on; its global route row is read
at the slow corner alone from the global routes, and its later stages are
in its record (``36_top_outline.rst``). Run 37 is run 35's final database
with the signal bond pads, fill, wires and ports of the new pad ring
applied by script, not a rebuild; sign-off ran only its routing check on it
(record in ``37_top_bond_pads.rst``).

Runs 38 and 39 are the span and the top of record, each built from
synthesis on in a build folder of its own. Run 38 has the carry-save
precoder multiplier and two ECO rounds, its third having stopped with
``RSZ-0074`` (record in ``38_span_carry_save.rst``); run 39 takes run 38's
views (record in ``39_top_record.rst``).

Run 40 is the span built without Yosys's generic ABC pass, with decap
cells and the ECO's capacitance and slow-net splits; its netlist failed the
proof against the RTL, so it is not the span of record (record in
``40_span_adders.rst``). Run 41 is the top on run 40's views, with the new
DAC clock tap, hold repaired one corner a session and antenna rounds on the
database as read; its DRC passes with the density rules (record in
``41_top_one_corner_hold.rst``).

Run 42 is the span with the precoder accumulator's adder kept from the
generic ABC pass; its routed row is the ECO's own extraction after round 1,
which the ECO kept over round 2 (-1.36 ns), and sign-off was not run on it
(record in ``42_span_kept_adder.rst``).

Run 43 keeps the echo lanes' update and clamp from that pass as well, and
the ECO sizes every buffer that a round adds to at least ``sg13g2_buf_4``;
its sign-off row was read while its slower checks still ran (record in
``43_span_kept_lane_update.rst``). No top has been built on it.

Run 44 builds both levels again on a new machine, with the lanes' step
registers one per lane, port registers kept on their clock leaf and SRAM
outputs buffered at their pins; its span ECO kept round 1 over round 2,
which had closed hold and capacitance (record in
``44_span_lane_registers.rst``).

Run 45 takes run 44's routed span through the ECO of commit 28cf65e,
whose three rounds leave setup (-0.257 ns) as the span's only miss; a top
built on its views stopped in its ECO with congested route guides (record
in ``45_span_eco_rounds.rst``).

Run 46 takes run 44's routed span through the ECO of commit fcfb073, whose
useful skew at capture registers closes the span's setup, and builds the
top on its views from synthesis on: both levels give SIGNOFF PASS (record
in ``46_span_useful_skew.rst``). Its ECO rows are the ECO's own extraction
(RCX) and sign-off's.

Run 47 takes run 46's databases through the antenna stage of commit
7e836c2 at the span. Run 48 builds the chip from synthesis with that
commit on a new machine; its span stages reproduce runs 44, 46 and 47
figure for figure, and both levels give SIGNOFF PASS (record in
``47_antenna_margin.rst``).

Run 49 takes run 48's top from its antenna stage through the antenna join
stage of commit 668998c and the finishing stages again; its span is run
48's. Its antenna join row is the stage's own extraction read in the
flow's two-corner session, whose hold is not read (record in
``49_antenna_join.rst``).

Run 50 is the release run: ``make signoff`` from a clean clone with an
empty build folder, stopped once by the end of a working session and
started again in the same folder. It builds both levels from synthesis,
and its netlists and parasitics are those of runs 48 and 49, with the
same sign-off figures (record in ``50_release.rst``).

Run 51 is the first build on the square die of the specification's section
7.2 (``51_square_die.rst``). Its span's global route was stopped at 749 of
overflow, because 1,017 lane cells that global placement had left in the
strip beside the SRAMs were moved to the edge of the lane channel's box.
Its top's row is from views of the span's clock tree. Run 52 is the same
outline with the channel boxes across the strip, built by ``make signoff``
from commit 3360857. Run 53 is ``make signoff`` from a clean clone of
commit 39164bc on a new machine, which repeats run 52's span figure for
figure (``53_square_die_rebuild.rst``). Run 54 is the RTL with seven
mends: its first global route row is before the change to the plan's
channel labels, its second after it (``54_rtl_mends.rst``). Run 55 is
the same RTL with each channel spread again after the move into it and the
BIST compare registers kept one per SRAM wrapper; its top's global route
row stands for two stops on a wire buffer in the band above span B, before
the top's rows and blockages kept 5 um there (``55_rtl_mends_spread.rst``).
Run 56 is the transmit history mend; its top's first build stopped in the
antenna join stage, and its final row is the second build, with two rows
above and below each span (``56_history_mend.rst``). Run 57 is run 56's RTL with the
span's antenna join stage: its span stages up to the ECO gave a database
equal to run 56's (same MD5), so its rows start at the ECO; its top's
sign-off missed hold by 7 ps on one path, and its last row is after the
hold patch stage put a delay cell there (``57_span_antenna_join.rst``). Run 58 is
run 57's top with a second delay cell, in front of the scan data pin where
run 57's flat timing missed hold by 0.2 ps (``58_top_hold_patch.rst``). Run 59
is the release run, ``make signoff`` from a clean clone, which repeats runs
57 and 58 figure for figure (``59_release.rst``).

Runs 01 to 21 did not reach detailed routing, so they have no DRC count.
The DRC column of the routed rows is the router's violation count; the
kit's deck through sign-off passed on run 26's span (3 of 3 items).

The placed span of run 56 is shown below (SRAMs in yellow, north up, the
grid and Metal4 and up hidden). The strip beside the SRAMs has no rows.

.. image:: h2r_span_placed.png

The placed top of run 56 is shown below, with both spans as the outlines
of their abstract.

.. image:: h2r_top_placed.png
