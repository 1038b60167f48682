==================================================
Run 54: the RTL with seven mends on the square die
==================================================

Run 54 is ``make signoff`` from a clean clone, first of commit 1f2c029,
whose RTL carries the mends of seven faults seen at the chip pins
(transmit history across idle and BIST, BIST_EN across a reset, the store
after a disable and after a stop, the rate converter during a receiver hold
and after a dropped sample, and the DFE training gate) and the timing
recovery holdover. The run was stopped after its first global route,
restarted from the span's plan with a change to the channel labels, and
restarted again from synthesis with one more RTL fix (commit 3af5a24).

1. First global route
=====================

The first attempt reached global route at 09:08 with no overflow, and its
repair ended at -1.482 ns, with an endpoint TNS of -47.2 ns over 119
endpoints (run 52 on the RTL of release 1.0: -0.344 ns and -6.1 ns). A
trial of the same stages on the RTL with three of the mends had read
-0.744 ns. The worst path ran from ``g_lane[1].u_lane.step_held[0]`` to
``g_lane[1].u_lane.tap_b_wdata[8]``:

::

    _47213_/Y (sg13g2_nor3_2)   0.17 pF  slew 1.63   1.32 ns   11.38 ^
    _47214_/Y (sg13g2_nor2_2)                        0.32 ns   11.81 v
    rebuffer7200/X (sg13g2_buf_8)                    0.25 ns   12.07 v
    fanout3812/X (sg13g2_buf_16)                     0.24 ns   12.45 v
                                 13.12   data arrival time
                                 -1.66   slack (VIOLATED)

The nor2 ``_47214_`` and its buffer sat at y = 1,327 um, in the eq
channel, while its driver (y = 1,833 um) and its loads (y = 1,814 um)
were in the lane channel, so the path went 500 um down and back. The
nor2 selects the host write of lane 1's tap words, and its select comes
from ``u_echo_ctrl``, which is seeded in the eq channel. The plan labels
each gate by the weighted vote of its neighbours, with every pin of a net
of n pins weighing 1/(n - 1). Two weaknesses put the mux in eq. The
votes of a round were applied together after it, so chains of gates
swapped labels from round to round, and after the 24 rounds 28 of 30,463
gates had a label against their neighbours' final vote. A tie went to the
first channel by name. Even without those, the mux's inputs from
``u_echo_ctrl`` outvoted the one lane register that it feeds.

2. Channel labels
=================

Commit 6e4c27d changes the vote: the loads of each output share one vote,
the drivers of all inputs of a gate share half a vote, each gate takes its
label at once, and a tie keeps the label. On run 54's netlist the vote
settles after 16 rounds, 128 gates change channel against the old vote
(mostly eq to ctrl and eq to lane) and the labelled areas change by under
1%. The mux and its select chain are then in the lane channel.

The span was restarted from its plan with this change, and then from
synthesis with commit 3af5a24, which makes an idle symbol write 0 for
x[n-95] when ``history_hold`` held off its read (testbench document,
section 5).

3. Global route
===============

The following table gives the span's figures up to global route.

=================== ============ ============ ============ ============
Stage               Run 54       Run 54 first Run 52       Unit
=================== ============ ============ ============ ============
Clock tree repair   +0.201       -0.011       +0.150       ns
Global route        0            0            0            overflow
Global route repair -0.615       -1.482       -0.344       ns
Endpoint TNS        -3.8         -47.2        -6.1         ns
Violating endpoints 65           119          79
=================== ============ ============ ============ ============

The worst endpoint is now ``g_lane[1].u_lane.u_multiply.g_split.partial_low[28]``
in the lane's multiplier, and the endpoint TNS is below run 52's, so
detailed routing went ahead.

4. Detailed route and ECO
=========================

Detailed routing ended at 10:38 with no violation (wire length 2,479,611
um). The run was then restarted at the ECO with the top-only ECO change of
commit bfda2c0, which leaves the span's rounds as they were, so that the
stage's stamp matches the committed scripts. The ECO's own extraction of
the routed span reads the following.

::

    eco: routed (all): setup -2.269 ns (TNS -13.49), hold -0.078 ns, slew 11, capacitance 22
    eco: useful skew left g_lane[1].u_lane.u_multiply.g_split.partial_low[28]$_DFFE_PP_/D: hold 0.763 ns, 4 stages
    eco: repaired, before routing: setup 0.225 ns (TNS 0.00), hold 0.100 ns, slew 0, capacitance 6

The routed slack is 1.65 ns below the global route's, against 0.61 ns in
run 52, and the worst endpoints are lane 1's multiplier registers. The
first round added 1,975 cells and routed 1,325 nets again. Its repair
reached +0.225 ns on its estimate, but the routed round read worse than
the routed span:

::

    eco: after ECO round 1 (all): setup -2.997 ns (TNS -30.89), hold -0.000 ns, slew 3, capacitance 1

    Startpoint: g_lane[1].u_lane.u_multiply.g_split.partial_high[1]$_DFFE_PP_
    Endpoint: g_lane[1].u_lane.u_multiply.product[29]$_DFFE_PP_
         2    0.20    2.66    2.12   10.81 v _37713_/Y (sg13g2_nand3_1)
                                     -3.00   slack (VIOLATED)

The nand3 ``_37713_`` at (367.68, 1,874.88) um drives two gates 60 and 80
um away (``_37724_``, ``_37802_``), yet its net carries 0.20 pF, which is
the wire of about 1 mm, so the router took a long detour in lane 1's
multiplier area. The ECO was not converging and the run was stopped after
its first round. The next step is the routing congestion of that area
after detailed routing and after the ECO's reroute, against run 52's
lane 0 and 1 areas.

The following table gives the span's figures after global route.

===================== ============ ============ ============
Stage                 Run 54       Run 52       Unit
===================== ============ ============ ============
Routed (ECO's RCX)    -2.269       -0.951       ns
Routed TNS            -13.49       -3.00        ns
ECO round 1           -2.997       -0.040       ns
ECO round 1 TNS       -30.89       -0.05        ns
===================== ============ ============ ============

5. Cause of the ECO's detours
=============================

The routed span and the ECO's first round were read after the run
stopped (OpenROAD on ``5_3_routed.odb`` and ``5_4_eco_1_all.odb`` with
the ECO's own extraction, and the same on run 53's routed span, which has
release 1.0's RTL and run 52's stages).

Routed detours are no larger than run 53's: 545 nets have more than 150
um of wire above their pins' half perimeter (sum 213,085 um), against 571
(217,573 um) in run 53. The net of ``_37713_`` was 174 um long after
detailed routing and 928 um after the ECO's reroute, whose wire reached x
= 809 um from a driver and loads at x = 368 to 444 um.

The cell density of the lane channel differs. In 50 um columns of the
lane channel (y = 1,775 to 2,000 um), cell area without fill and decaps
reads:

=========================== ============================================
Database                    x = 0 to 1,000 um, 50 um columns (%)
=========================== ============================================
Run 53, global placement    0 2 13 49 47 59 67 54 59 70 79 69 62 70 39 73 67 22 0 0
Run 54, global placement    0 5 27 56 59 58 74 80 78 69 76 67 64 65 37 74 59 13 0 0
Run 53, routed              13 3 17 53 63 77 85 74 75 85 87 83 75 74 47 82 75 24 0 0
Run 54, routed              18 5 32 70 72 75 96 99 90 86 90 80 72 70 48 81 67 14 0 0
=========================== ============================================

Lane 1's multiplier area (x = 300 to 450 um) stood at 74 to 80% after
placement against a target density of 59%, and at 96 to 99% after the
repairs, while the channel's right end stayed empty. The window x = 180
to 470 um held 3,401 cells (85.7%) in run 54 and 2,835 (74.0%) in run
53. The placement hook moves each cell that global placement left in
another channel's height into its own channel at the same x; 2,674 cells
moved in run 54 and 3,013 in run 53, and where they land depends on the
placement. The densities above are the cause taken for the detours.

A second cause is in the worst routed paths: ``u_hist.bist_mismatch``
(-2.269 ns), ``g_lane[1].u_tap.bist_mismatch`` (-1.402 ns) and
``g_lane[0].u_tap.bist_mismatch`` (-0.907 ns) all start at
``g_lane[1].u_tap.bist_bit``. Synthesis had merged the BIST compare's
control registers of both tap SRAMs and the history SRAM, so that one
register fed compares 600 um apart, through three ``sg13g2_buf_1`` of
0.15 to 0.33 pF. Run 53 had the same merge, at -0.951 ns.

Both were changed in commit 82cff24: the placement hook runs global
placement twice more from the moved cells (initial density penalty 0.01)
and moves back the cells that it takes out, and the three registers are
kept one per SRAM wrapper. On run 54's placement, the two rounds gave 46
to 67% in every lane-channel column that has cells, and moved 153 cells
back in the second round. Run 55 builds the chip with that commit.
