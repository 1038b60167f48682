==================================================
Run 52: the square die, span routed and repaired
==================================================

Run 52 is ``make signoff`` from commit 3360857 on the square outline,
with the channel boxes across the strip (run 51's record). It started at
14:42 on 25 Dec in the build folder of run 51, whose span stages up to the
plan it reran because the plan changed. This record gives the span through
its sign-off and the top through its filled GDS.

1. Span to global route
=======================

After global placement ``post_global_place.tcl`` moved 3,013 cells into
their channels, 2 of them to the x = 707.79 um edge where run 51 had piled
1,023. The repair after the clock tree ended at +0.150 ns (run 51: -0.961
ns). Global route needed 6 extra iterations and ended without overflow. Its
report after the fifth read 460 of overflow, 457 of it vertical over
``u_hist``, ``u_tap[1]`` and the gap between them. Its repair ended at -0.344 ns (endpoint
TNS -6.1 ns) on ``g_lane[0].u_lane.lane_sum[38]``, against release 1.0's
-0.573 ns (run 48).

=================== ============ ============ ============ ============
Stage               Run 52       Run 51       Run 48       Unit
=================== ============ ============ ============ ============
Clock tree repair   +0.150       -0.961       not read     ns
Global route        0            stopped      0            overflow
Global route repair -0.344       stopped      -0.573       ns
Global route usage  28.9         stopped      31.7         %
Wire length         3,141,446    stopped      3,157,632    um
=================== ============ ============ ============ ============

2. Detailed route and ECO
=========================

Detailed routing took 108 minutes (run 48: 133). Its first passes read
19,105 and 9,500 violations (run 48: 20,244 and 9,725) and it reached none
at the sixth, after which the router's antenna repair rounds ran. The
ECO's own extraction at the slow corner (wire capacitance scaled by 1.12)
gives the following.

===================== ========== ========== ========== ============ ===============
Database              Setup (ns) TNS (ns)   Hold (ns)  Cells added  Run 48 setup
===================== ========== ========== ========== ============ ===============
routed                -0.951     -3.00      -0.052     none         -0.933
ECO round 1           -0.040     -0.05      -0.094     2,137        +0.169
ECO round 2           +0.227     0.00       +0.052     194          +0.227
ECO round 3           +0.227     0.00       +0.052     none         +0.227
===================== ========== ========== ========== ============ ===============

The first round split 13 clock leaf nets and delayed 100 capture clock
pins by one ``sg13g2_buf_1`` each (useful skew), and the second 4 and 4.
The third found nothing to repair. The rounds took 81 minutes. After the
first round the worst paths were the precoder's ``feedback_sum`` registers
of ``u_tx_encoder``, whose useful skew was bounded by their hold slack
(0.15 to 0.18 ns), and ``u_span_ctrl.reg_rdata`` on a port path, which the
skew leaves alone. The second round's repair closed them.

The antenna stage put 58 diodes where the router's cumulative ratio was
above 60% of the limit at SRAM inputs or 90% at standard cells (run 48:
67), and left setup at +0.227 ns and hold at +0.048 ns, with one
capacitance miss. The antenna ECO round split the two drivers over their
limit (an SRAM output at 54.7 fF of its 64 fF and a register of ``u_echo_ctrl``),
and ended at +0.231 ns of setup and +0.010 ns of hold. The span's final
stage wrote its GDS at 18:38, 3 h 56 min after the run started (run 50:
about 6 h).

Sign-off of the span (``signoff run``, 46 minutes) passed 28 checks and
failed ``record``, whose figures in ``runs/signoff.csv`` were release
1.0's: the die and core areas of the wider column (2,169,770 and 2,141,540
um2 against 2,052,060 and 2,023,140) and its power (39.377 mW against
38.540) lie outside 2%. Setup is +0.231 ns (slow, every mode) and hold
+0.010 ns (fast), at a lane scan shift path whose capture clock sits
behind a leaf buffer of the ECO. Static IR drop is 0.06% on VDD and 0.03%
on VSS against the span's 0.6% share, and DRC and LVS pass. The record
was renewed with ``signoff run --only placement --record`` (die, core and
cell area) and ``--only power,slack,routing --record`` (power, slacks and
wire length), whose checks passed again. The whole sign-off was not run
again after that, so run 52's span has no SIGNOFF PASS yet.

The top, built on the span's final views, reached its filled GDS at
19:24. Its clock stage put one buffer ahead of the tree, and hold into the
spans went from -0.304 to +0.115 ns (``u_span_b/adc_sample[9]``). Its ECO
ended at +0.430 ns of setup in its own extraction, with slew and
capacitance misses at 23 and 16 pins (release 1.0: 17 and 15, the output
pads at their 5 pF). The antenna stages added 8 diodes and joined 4 loads
in one round. The own checks of clock gating (98.6%), flat utilization
(52.3%) and the reset X check passed on the final databases.

``runs/h2r_top_routed_52.png`` is run 52's chip GDS, drawn by
``flow/scripts/gds_png.py`` as ``make routed-pictures`` draws it, at 800 by
800 pixels.

3. Trial top
============

A top was built from run 52's clock-tree database in a separate work area,
through its ECO and antenna stages, to find faults of the square outline
before the span's views exist. Its ECO ended at +0.139 ns of setup, and
its hold sessions met hold. Its antenna join stopped: ``_1055_/B`` on
``span_b_scan_out`` in the two-row band below span B kept no diode joined
below Metal2 after three rounds. Each diode had been legalized beside the
gate in its own row, and the router joined it through a Metal3 jog. The
join now places each diode in the next row under the load's pin (commit
0fe5163), and the trial's join then passed in one round with five diodes.
The trial's databases are not kept.

4. Not yet run
==============

At the time of this record the top's sign-off, the scan simulation, the power ratios, the netlist runs, flat
timing and the strict antenna check of run 52 had not ended. Which pins
carry the top's six slew misses and one capacitance miss beyond release
1.0's was not read.
