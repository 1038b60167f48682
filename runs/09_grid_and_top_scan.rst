=======================================================
Run 09: denser span grid, top with scan and lockups
=======================================================

This run halved the pitch of the span's TopMetal1 stripes after the drop
estimate of run 08, wrote the span abstract again and placed the top with
its own scan chains. The span RTL was that of runs 07 and 08.

1. Span
=======

The following table compares the span with run 08. Timing is at the slow
corner with placement parasitics; the drop is the estimate of
``analyze_power_grid`` fed on the TopMetal1 stripes, with an input activity
of 0.2 at the slow corner.

============================== ============== ==============
Figure                         Run 08         Run 09
============================== ============== ==============
TopMetal1 stripes (um)         4.0 at 50.4    4.0 at 25.2
Placed cells                   33,907         33,956
Placed WNS / TNS (ns)          -0.09 / -0.58  -0.91 / -16.53
Clock tree WNS / TNS (ns)      -0.03 / -0.04  -0.12 / -0.89
Worst hold after the tree (ns) 0.05           0.05
Cell area after the tree (um2) 653,716        653,676
Estimated power (mW)           57.5           62.8
Worst static drop on VDD       14.4 mV, 1.33% 4.75 mV, 0.44%
============================== ============== ==============

The denser stripes bring the estimated drop within the span's share of
0.6%. Their via stacks from Metal1 to TopMetal1 also take Metal2 to Metal5
tracks at every rail, and placement came out worse before repair, but the
clock tree result stayed within 0.12 ns of closure. The worst paths after
the tree are inside the echo lanes, ``g_lane[0].u_lane.addr_5`` to
``tap_b_wdata`` (36 gates, -0.12 ns).

2. Top
======

The top took ``scan_replace`` after its floorplan and
``scan_stitch_top.tcl`` after global placement. Each span's chain takes the
top's flops on its side of the center line, by clock domain with clk_core
last, and enters the span on its ``scan_in``; a lockup latch
(``sg13g2_dllrq_1``) sits at each change of domain. The following table
gives the figures. Timing is from the committed constraints as sign-off
reads them (``SIGNOFF_MODE`` set), with the span abstract and ideal clocks.

========================= ========================
Figure                    Value
========================= ========================
Die                       3,018 um square
Core                      2,337.60 x 2,336.04 um
Top cells, pads aside     1,252
Top cell area             32,910 um2
Scan flops                397
Chain into u_span_a       84 flops
Chain into u_span_b       313 flops
Lockup latches            5
func, slow, ideal clocks  WNS 0.00 ns, TNS 0.00 ns
shift, slow, ideal clocks WNS 0.00 ns, TNS 0.00 ns
shift, fast, worst hold   0.11 ns
========================= ========================

The first stitch named each lockup's tie cell and its net alike, and the
netlist that sign-off writes then failed to read::

    ERROR: Cannot add cell `\scan_lockup_tie_0' because a signal with the same name was already created

The nets are now ``scan_lockup_high_N``. In ``func`` the timer checked the
lockups' paths into the scan inputs of the next domain even with
``scan_en`` at 0 (-0.72 ns, and unbounded once cut with a false path, which
``constrained`` rejected). They now have the crossing bound of 8.6 ns and
no hold check in ``func`` and ``bist``, and the shift mode times them
against the one test clock.

Early sign-off gave SIGNOFF PARTIAL at both levels. ``structure`` and
``crossings`` passed at the top (5 listed latches, 13 crossings). In the
span ``crossings`` passed and ``structure`` failed on the RTL:
``dac_word[3:0]`` are constant and ``reg_wdata[31:24]`` and one more input
are unread.

3. Global route
===============

The first pass of global route on this grid overflowed more than run 08::

    Metal2          180261         93850           52.06%             0 /  1 / 636
    Metal4          181572         47159           25.97%             0 /  1 / 434
    Total           926587        287705           31.05%             2 /  3 / 1079

because the via stacks of the denser stripes take a fifth of the vertical
tracks (Metal2 fell from 221,272 to 180,261). The repair and incremental
route that follow had not ended after 40 minutes and were stopped. Run 10
records the attempt to win the tracks back.

4. Not run
==========

The top was not taken past placement, and its figures rest on the span
abstract, so they are estimates.
