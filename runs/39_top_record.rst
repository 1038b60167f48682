=============================================
Run 39: the top of record on the new outline
=============================================

Run 39 builds the top from synthesis on with span run 38's views and GDS,
on the outline of run 36 and with everything that runs 36 and 37 found:
the AFE units and DAC reset synchronizers in their strips, the span clock
gates and soft resets beside the spans' pins, leaves split by clusters of
loads, decaps in the free rows (30,275 placed before routing, 10,091 left
out), the signal bond pads joined below Metal5, final netlists with their
antenna diodes, the fill's taller GatPoly bar, and a seal ring of the die's
size (checked against the die: 2,686 by 3,078 um).

1. Results
==========

The following table gives the ECO rounds (slow corner for setup, the hold
rounds alone with the fast corner, the ECO's own extraction).

======================= ============ ============ =====================
Step                    Setup (ns)   Hold (ns)    Note
======================= ============ ============ =====================
Routed                  -0.683       -1.306       both corners loaded
Round 1, routed         +0.016       -0.267       hold read fast alone
Round 2, routed         -0.020       -0.118       hold repaired to +0.082
Shift hold round        +9.089       -3.253       4 delay cells behind
                                                  the scan_en pad
======================= ============ ============ =====================

With span run 38's latency the delay chain took two stages, and the DAC
dividers' clock had to stay on the chain's tap 0, the clock pad's own net::

    post_cts_top: 2 buffers between the root and the tree, worst hold into the spans 0.125 ns
    dac_clock_tap: tap 0: DAC registers at 3.853 ns, clk_core's at 3.168 ns (slow)
    dac_clock_tap: DAC dividers and test clocks on tap 0 (clk_core_p2c)

That net then carries the DAC branches to both strips and their antenna
diodes. Sign-off reads it as 1.466 ns of slew and 552.5 fF at the pad's p2c
output (limits 1.2 ns and 511.9 fF), and in shift the DAC dividers, clocked
at 1.536 ns against the mean of 3.387 ns, break the 1.5 ns port skew window
(1.851 ns). Run 36, whose chain had seven stages and put the dividers on
its fifth tap, passed both. Setup misses by 0.019 ns at one endpoint
(``u_span_a/reg_ack`` to ``u_ring_if.span_b_req``), and one scan-enable net
keeps an antenna ratio of 305.6 after the shift round's three rounds of
antenna repair.

2. Sign-off
===========

Sign-off ran in two parts: every check but the DRC, and the DRC alone (the
deck takes most of the time at the top). Hold, clock slew, routing (every
signal net at or below Metal5), equivalence, rtl, crossings, IR drop,
power, the grid, gate simulation (24 of 24), the bench and coverage pass.
Its LVS first found no finished span run (24 of 25) and passed 24 of 24 in
a later run of the open checks, which also found every miss under its
pending row.

The DRC (``--only drc``) gave these results by 07:08 UTC, 100 minutes in:

================ =================================================
Part             Result
================ =================================================
Density          GatPoly 14.03% against GFil.g's 15%; one Activ
                 window (x 800 to 1,600, y 1,600 to 2,400 um) under
                 AFil.g2's 25%; Activ 36.93%, every metal within
                 its limits
Front, wells     clean
Back             clean but for 369 recommended Pad.fR markers at
                 the pads (767 in run 35), which are not counted
Extra rules      parts 1, 2, 4 and 5 clean (part 5 held run 35's
                 M2.d and M3.d markers inside the spans); parts 0
                 and 3 still running
================ =================================================

The front-end density is held down by the spans' free rows, whose filler
cells take no front-end fill: decaps there, placed before the span's own
detailed route, are the next step.

3. Not run
==========

A fix for the DAC tap (a buffer between the clock pad and the root net, or
a chain long enough for a later tap), another ECO round for the one setup
endpoint, and a whole sign-off run in one piece.
