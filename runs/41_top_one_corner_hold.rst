=====================================================
Run 41: the top with one-corner hold and the DAC tap
=====================================================

Run 41 builds the top from synthesis on with span run 40's views, in the
build folder of run 40. It carries four changes against run 39, each from
a cause read in run 39's reports.

1. Causes and changes
=====================

Run 39's only setup miss (-0.019 ns) was ``u_span_a/reg_ack`` to
``u_ring_if.span_b_req``, on which the flow had put 5.6 ns of delay cells
(``hold474`` to ``hold1141``). The same path read with the fast corner
alone had 2.28 ns of hold slack, and the clock tree database read in a
session with both corners loaded gave a worst hold of -3.54 ns. Hold is
therefore no longer repaired in the two-corner sessions: the repair after
the tree is setup only, the global route stage's repair gets a hold margin
of -100 ns, and the ECO repairs hold in one session per corner (fast, then
slow), in the functional and the shift rounds.

The clk_core pad drove 552.5 fF at 1.466 ns because the DAC dividers took
tap 0 of the delay chain, the pad's own net; the dividers also came 1.851
ns before clk_core's mean arrival in ``shift``. The tap is now chosen by the
dividers' own arrival, no more than 1.2 ns before the mean, and tap 0 always
gets a buffer of its own::

    dac_clock_tap: tap 0: dividers at 2.593 ns, DAC registers at 3.970 ns, clk_core's at 3.185 ns (slow)
    dac_clock_tap: 1 delay buffers ahead of the DAC feeds: dividers at 2.648 ns (floor 1.985), DAC registers at 4.045 ns, clk_core's at 3.185 ns (slow)

The antenna net of run 39 (``h2r_pad_net_1112_tree_0_10126``, 305.6) was
clean in the ECO session's own check and failed when the database was read
again. The ECO now ends with antenna rounds in fresh sessions until one
finds nothing; here the first found nothing.

The span's views now carry ``bist_mode`` arcs (run 40), so the top's hold
into ``bist_accepted`` is timed.

A first ECO with the span's capacitance split stopped in the incremental
global route (``[ERROR GRT-0232] Routing congestion too high``), since
buffers placed halfway across a span or the pad ring were legalised into
the channels. The top's ECO runs without that split.

2. Results
==========

Sign-off of the timing, clock, electrical and antenna checks (``--only
slack,clocks,electrical,antenna``, build/signoff/h2r_top_timing) passed
every item and failed only on the four pending rows of run 39 that nothing
fails under any more, which were then removed. The following table
compares the two runs.

=================================== ============================ =================================
Item                                Run 39                       Run 41
=================================== ============================ =================================
Setup, worst (func, slow)           -0.019 ns                    +0.283 ns
Hold, worst (every mode and corner) met                          +0.052 ns (fast, scan_in[1])
Port skew, shift, slow              1.851 ns (limit 1.5)         1.135 ns
Clock pin slew, typical             pass                         46.3 ps
clk_core pad p2c, slow              1.466 ns, 552.5 fF           within limits
Antenna nets                        1 (ratio 305.6)              0
=================================== ============================ =================================

The whole sign-off run (build/signoff/h2r_top), started before those rows
were removed, ended::

    SIGNOFF FAIL h2r_top (not signed off): 23 passed; failed: antenna, drc,
    slack, clocks, electrical, record; open: mutants, levels

Every failure but ``record`` is a pending row that nothing fails under:
the DRC passes with its density rules (1,624 s), since the spans' free rows
now hold decap cells (31,927 in each span) under which the GatPoly and Activ
density of run 39 was missing. The row ``h2r_top:drc`` was removed as well.
``record`` compares with run 39's figures in ``runs/signoff.csv``, which this
run does not replace, since its span is not the span of record. Mutants stay
at 24 of 30 and the levels check fails because span run 40 is not signed
off. LVS (24 of 24), equivalence, rtl, IR drop, power, gate simulation (24 of
24), coverage and the goals pass.

The own checks on runs 40 and 41: flat utilization 52.4% (pass); flat
timing meets every crossing and the bist_accepted hold, and misses setup by
0.476 ns inside span run 40 and hold by 0.044 ns at three endpoints at the
fast corner; the strict antenna copy marks 14 nets, eleven of them at SRAM
pins. The scan simulation, the power ratios and the reset check were not
run on these databases.
