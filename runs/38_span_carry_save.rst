===============================================
Run 38: the span with the carry-save multiplier
===============================================

Run 38 builds the span from synthesis on, in its own build folder, on the
RTL with the precoder's multiplier in carry-save form (commit e8f27fa). The
run 33 report gave the change its reason: 13 endpoints missed setup by up
to 0.437 ns in the 24x6 partial product of ``u_tx_encoder.u_multiply``. The
floorplan generator derived a column of 882.72 by 2,320.92 um from the new
netlist (budget 666,464 um2, 15 um shorter than run 33's).

1. Results
==========

The following table follows the span from placement to sign-off. Timing
is at the slow corner; the routed rows are the ECO's own extraction.

============================= ============ ============ ======== ============
Stage                         Setup (ns)   TNS (ns)     Hold     Cap. pins
============================= ============ ============ ======== ============
Placed, repaired              +0.004       0.00         0.00     not read
Clock tree, repaired          -0.035       0.00         +0.10    not read
Global route, repaired        -0.604       -72.4        +0.10    not read
Routed                        -1.493       -6.73        -0.010   17
ECO round 1, routed           -0.238       -1.87        -0.205   12
ECO round 2, routed           -0.202       -0.65        +0.062   10
Sign-off                      -0.202       -0.65        met      10 (slow)
============================= ============ ============ ======== ============

Global route had no overflow on any layer. The third ECO round stopped in
its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_43536_/Y' and net '_11975_' at grid (68400, 687600): found route to
    1 pins, expected 2

Round 2's database was taken as the ECO's result by hand, and the finishing
stage and the views were run on it outside the stage stamps. The ECO script
now keeps a round's input database when its repair stops this way, so that
a rebuild ends at the same database; that rebuild was not run here.

2. Sign-off
===========

Sign-off (``signoff run signoff/h2r_span.toml --record``) ends SIGNOFF
OPEN: it passes DRC, LVS, routing, clocks, crossings, power, IR drop,
equivalence, rtl, the constraint checks, gate simulation (14 of 14) and the
mutant bars (26 of 30, 15 of 20 in control logic). Setup misses by 0.202 ns at 19 endpoints, every one in the
precoder's accumulator: ``u_tx_encoder.u_multiply.product[1]`` to
``u_tx_encoder.feedback_sum[33]``, a 34-bit ripple carry in one cycle that
follows the new carry-save product. The partial product of run 33 is
closed. Ten pins are over the 300 fF capacitance limit at the slow corner,
the worst a repair buffer (``wire8549``, 345.1 fF) that drives one gate
1.04 mm away across the SRAM column. The ECO's ``repair_design`` left all
ten.

The kit's whole DRC deck, its extra rules included (``run_drc.py`` without
``--disable_extra_rules``), found nothing in run 33's final GDS (3,959 s)
nor in run 38's (4,948 s), so the 1,040 M2.d, 131 M3.d and three M2.b markers that the top's
sign-off DRC of run 35 showed inside the spans are not in the span's layout.
At one of them the filled top GDS, clipped and run through the same deck,
is clean, while sign-off's own working copy of the GDS lacks that place's
Via1 and Via2 and one Metal3 wire of the span.

3. Not run
==========

A third ECO round, and a register-level fix for the accumulator (a
carry-save or split accumulator) and for the long net behind ``wire8549``.
