=============================================
Run 51: the square die, placed and stopped
=============================================

Run 51 is the first build on the square outline of the specification's
section 7.2: a die of 2,875 by 2,875 um and a span column of 1,007.04 by
2,154.60 um with a 274.45 um inner strip and no margin above ``u_tap[0]``
(commits 8c3bfd6 and 25fb304). It ran the span from
synthesis to global route in a new build folder, and the top to global
route on span views written from the span's clock-tree database. Global
route of the span did not converge and was stopped.

1. Span global route
====================

The span's plan gave the channels of section 7.1 (ctrl 888.30, eq 181.44
and lane 272.16 um), a channel density of 0.549 and a placement density of
0.59. After the clock tree the repair ended at -0.961 ns (endpoint TNS
-8.0 ns) on ``g_lane[0].u_lane.lane_sum[36]``. Global route ran its 30
extra iterations with overflow, took the non-default rule off two clock
nets and started again. The following table gives the total overflow that
its congestion reports read.

====================== ================
Report                 Total overflow
====================== ================
round 1, iteration 25  2,589
round 2, iteration 5   1,090
round 2, iteration 10  755
round 2, iteration 15  779
round 2, iteration 20  749
====================== ================

The run was stopped there, 13 minutes into global route. In the last
report 646 of the 749 were horizontal, and 593 lay in the lane channel
between x = 600 and 800 um, where the lane sums, products and partial
products of both lanes crossed.

The global placement database showed the cause. After global placement,
``post_global_place.tcl`` moves each cell that lies outside its channel's
height into the channel, and clamped its x to the channel's box, which
ended at the SRAM width less the 20 um mouth (x = 707.79 um). Global
placement had left 1,017 lane cells in the 274 um strip beside ``u_tap[0]``,
``u_tap[1]`` and ``u_hist``, and all of them were moved to x = 707.79 um.
Detailed placement then spread the pile over cells at 80% to 98% density.
With release 1.0's 150 um strip the same clamp had moved fewer cells.

The channel boxes now reach across the strip to the core's east edge, so
that a moved cell keeps its x (commit 3360857, ``span_plan.py``). The
specification's rule already counts rows as wide as the core. Run 52
carries the fix.

2. Top global route
===================

The top on the square die, with run 51's early span views, reached global
route without overflow (Metal2 8.5% used) and without setup violations at
the slow corner (worst slack +0.49 ns). The tree's latency chain put 7
buffers ahead of the tree, and the worst hold into the spans went from
-0.822 to +0.129 ns (``u_span_a/adc_sample[8]``). Each AFE strip took 118
cells. The strips and the bands above and below the spans carried 33
(span A's side) and 28 (span B's side) nets between a strip and the rest
of the core. The global route report listed the slew misses that release
1.0's top also had at this stage and that its ECO repairs, the DAC clock
nets' far buffers (9.7 ns, 1.0: 10.1 ns) among them. These views come from
a span that was not routed, so the figures are estimates, and the top is
built again on run 52's views.

3. Reset X check
================

The four-state reset check was run on the RTL, unchanged since release
1.0, with the testbench that now drives ``rst_n`` low by a nonblocking
write at time zero (``doc/own_checks.rst``, section 4.2).

==================================== =========================== ========
Testbench and script                 Result                      Verdict
==================================== =========================== ========
current                              no X or Z, no assertion     PASS
current, ``--no-reset``              2,600 X samples             FAIL
release 1.0's, with the new script   28 assertion messages       FAIL
release 1.0's, with its own script   28 messages, noted only     PASS
==================================== =========================== ========

4. Not run
==========

Neither level was routed in run 51, and its top is not kept.
