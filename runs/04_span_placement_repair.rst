========================================
Run 04: span placement with setup repair
========================================

This run took the fixes of run 02 (the flow's multicycle on ``scan_en`` and
placement repair inside ``flow-span-place``) on the next version of the span
RTL, in which the Viterbi add-compare-select had been pipelined. Its
channel shares came from the registers of each unit, since synthesis leaves
gates unnamed, and the scan area from ``sg13g2_sdfrbpq_1``, the flop that
``scan_replace`` picks.

1. Results
==========

The following table gives the figures at the slow corner with ideal clocks,
after ``repair_timing -repair_tns 100``.

============================== ============ ============
Figure                         Run 02       Run 04
============================== ============ ============
Synthesized cells              42,070       42,079
Flops                          5,011        5,152
Register-level clock gates     129          131
Column height                  2,533 um     2,465 um
Row utilization after repair                0.513
WNS                            -2.25 ns     -0.20 ns
TNS                            -1,454.22 ns -3.34 ns
Worst hold (ideal clocks)      0.00 ns      0.00 ns
============================== ============ ============

The remaining misses were led by ``u_span_ctrl.symbol_cycle`` to
``u_rate_conv.multiplicand`` (-0.20 ns, 40 gates) and ``u_timing_rec.step``
to ``u_timing_rec.product`` (-0.18 ns, 38 gates). ``check_floorplan.py``
passed on the placed database once its chain trace followed the buffers and
inverters that repair puts between one scan flop's ``Q`` and the next
``SCD``; before that it stopped after 279 and then 979 of 5,152 flops.

Clock tree synthesis and global route were not run on this version.
