============================================================
Run 06: span through the clock tree, top with span abstracts
============================================================

This run placed the span RTL as listed in ``designs/h2r_span.json``, built
its clock tree, wrote its abstract (one LEF and a Liberty view for each
corner, each corner in its own session) and placed the top with both spans
from that abstract.

1. Span
=======

The following table gives the span's counts.

============================== ============ ============
Figure                         Synthesized  Placed
============================== ============ ============
Cells, buffers included        41,317       40,165
Flops                          5,161        5,161 (scan)
Register-level clock gates     133          133
Hold delay cells                            210
Standard-cell area             510,545 um2  643,860 um2
Column width (die)             792.48 um    792.48 um
Column height (die)            2,453.22 um  2,453.22 um
Core utilization, SRAMs in                  59.6%
============================== ============ ============

Placement with setup repair gave::

    tns max -1.62
    wns max -0.25

which meets the placement target of -0.43 ns. The worst paths were
``u_span_ctrl.symbol_cycle`` to ``u_rate_conv`` and ``u_timing_rec.step`` to
``u_timing_rec.product``.

The clock tree (cluster size 8, buffer distance 100 um) and the repair in
``post_cts.tcl`` (constraints read again with the tree built) left hold met
with 0.05 ns at both corners and 224 hold buffers, but setup at -1.34 ns
(TNS -4.18 ns, propagated clocks). The worst path runs from
``u_span_ctrl.symbol_cycle[1]`` to ``u_rate_conv.lag_error[0]`` through 10
gates and 54 buffers: the schedule register and its rate-converter loads
sit at opposite ends of a 2.45 mm column.

2. Top
======

The top was synthesized from ``rtl/top`` with the span abstract (1,045
cells, 397 flops). ``top_plan.py`` sized the square die from the span
column: 80 um north, 2,453 um of span and 80 um south give a core of 2,613
um and a die of 3,294 um, against 2.5 mm in the plan. Placement first read
``wns max -13.12``, all of it ``scan_en`` into register-level clock gates of
the clk_conv and clk_ring domains, where the crossing bound outranks the
flow's multicycle, plus ``scan_in`` at 10 ns into the spans and the ADC soft
resets into clk_conv. The flow now drops setup from ``scan_en``, the
functional modes leave setup from ``scan_in`` to the shift mode, and the
ADC reset crossing has its own bound. The placed top then read::

    tns max 0.00
    wns max 0.00
    worst slack min 0.01

Early sign-off gave SIGNOFF PARTIAL at both levels with no failing item,
and the crossings check passed on both placed databases (14 items at the
top, 6 in the span).

3. Global route
===============

Global route of the span did not converge. After the first pass it
reported::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core

and it was stopped after 114 extra iterations (about 18 minutes), with no
overflow figure. Its last congestion report (``congestion-25.rpt``) held
3,600 violations, almost all ``Vertical congestion`` with ``capacity:0``
over ``u_eq`` and over the ``u_hist`` and ``u_tap[1]`` pair: the router had
pushed vertical wires across SRAMs, where Metal2 and Metal4 are blocked.

Counting the nets whose pins lie on both sides of a horizontal cut through
the placed span shows why. The following table compares them with the
vertical tracks (Metal2 and Metal4, after the 0.3 capacity adjustment) in the
inner strip and the outer halo beside the SRAMs.

=================================== =========== ===================
Cut                                 Nets across Tracks beside SRAMs
=================================== =========== ===================
Through ``u_eq``                    304         283
Through ``u_hist`` and ``u_tap[1]`` 236         234
=================================== =========== ===================

The inner strip was widened from 60 um to 120 um, which gives about 460
and 410 tracks at the two cuts. Run 07 records the result.

4. Not run
==========

The top was not taken past placement, and its timing rests on the span
abstract, so its figures are estimates.
