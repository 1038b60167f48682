====================================================
Run 53: the square die rebuilt from a clean checkout
====================================================

Run 53 is ``make signoff`` from a clean clone of commit 39164bc, with an
empty build folder, on a new machine (run 52's build did not survive). It
started at 07:03 on 26 Dec. Its RTL is release 1.0's, so it shows whether
the square outline of the specification's section 7.2 passes sign-off at
both levels and whether the flow repeats run 52 from committed files
alone. It does not carry the RTL mends of run 54.

1. Span
=======

Every span stage repeated run 52 figure for figure. Detailed routing took
67 minutes (run 52: 108, with more load on the machine), and the span
reached its final GDS at 09:37, 2 h 34 min after the start (run 52: 3 h 56
min).

===================== ============ ============ ============
Stage                 Run 53       Run 52       Unit
===================== ============ ============ ============
Clock tree repair     +0.150       +0.150       ns
Global route          0            0            overflow
Global route repair   -0.344       -0.344       ns
Endpoint TNS          -6.1         -6.1         ns
Routed (ECO's RCX)    -0.951       -0.951       ns
ECO round 1           -0.040       -0.040       ns
ECO round 2           +0.227       +0.227       ns
ECO round 2 hold      +0.052       +0.052       ns
Antenna diodes        58           58
After antenna ECO     +0.231       +0.231       ns
===================== ============ ============ ============

Sign-off of the span (``signoff run``, 11,698 s from the start of the
step, most of it waiting for the span's views) gave the following.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS h2r_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.23055 hold_slack_ns=0.010459 ...

Setup is +0.2305 ns (slow corner, func and bist), hold +0.0105 ns (fast
corner), static IR drop 0.064% (0.77 mV), DRC 0, router violations 0,
mutants 86.7% and 75% of the control draw, gate simulation 14 of 14.
The record item passes with the figures that ``--record`` took from run
52, so the two runs agree in every recorded figure.

2. Top
======

The top was built on the span's final views. Its clock stage put one
buffer ahead of the tree, with hold into the spans at +0.115 ns, and took
the DAC dividers from tap 0 of the delay chain with one delay buffer
(dividers 2.647 ns, DAC registers 4.111 ns and clk_core's registers 2.970
ns at the slow corner, placement estimate). Detailed route ended at 09:47,
the ECO at 10:04 with setup +0.430 ns (slew 23, capacitance 16 in its
session, of which 17 and 15 are board-facing pad pins), and the filled GDS
at 10:16.

Sign-off of the top (``signoff run``, 2,254 s) failed four of its
checks and passed 26, LVS (24 items), IR, gate simulation (24 of 24),
power, mutants, routing and slack among them (setup +0.459 ns, hold
+0.028 ns).

::

    FAIL  electrical   19 of 28 items passed, 27 s
          fail slew/func/slow_1p08V_125C: 6 pins over; worst u_dac_b.divider_q$_DFF_PN0_/RESET_B 2.953 ns (at most 2.507), ANTENNA_7/A 2.953 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout260/X 671.9 fF (at most 600)
    FAIL  clocks       32 of 33 items passed, 32 s
          fail port_skew/shift/slow_1p08V_125C/clk_core: 1.5472 ns (at most 1.5), u_dac_a.dac_frame$_DFF_NN0_/CLK at 4.071, mean 2.524; 1 of 397 port registers over
    FAIL  drc          3 of 5 items passed, 2246 s
          fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1600.00, 1600.00) in h2r_top
          fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1437.50, 1437.50) in h2r_top
    FAIL  record       16 of 18 items passed, 0 s
          fail excepted_endpoints: 1198, recorded as 1168 (within 0.02)
          fail wire_length_um: 4.3849e+05, recorded as 4.4797e+05 (within 8.96e+03)
    SIGNOFF FAIL h2r_top (not signed off): 26 passed; failed: drc, clocks, electrical, record

The slew and capacitance misses are one net of the reset tree. Its driver
``fanout260``, an ``sg13g2_buf_2`` at x = 1,462 um in the centre channel,
drives two buffers beside it and two registers 1,050 um away in span B's
AFE strip (``u_dac_b.divider_q`` and ``u_adc_b.u_core_reset.release_q``),
with four antenna diodes. The top's ECO left it because it adds no buffer
halfway along a net at the top (``H2R_ECO_NO_SPLIT``), where such a buffer
would land in a span or the pad ring, and repair_design judged the net by
its placement estimate. Section 4 gives the change that followed.

The port skew miss is the DAC A frame register in shift mode, 1.547 ns
after the mean of clk_core's port registers. The clock stage places the
DAC dividers no more than 1.2 ns before that mean, but does not bound the
DAC registers after it, and the route moved them from 1.141 ns after the
estimated mean to 1.547 ns after sign-off's. Section 4 gives the change
that followed.

The fill's own report gives GatPoly at 14.88% of the die (11.84% drawn,
3.03% fill), under the global minimum of 15%, and Activ at 38.29% in all.
The Activ window that misses 25% (24.58%) is centred at (1,600, 1,600)
um and spans x and y 1,200 to 2,000 um. It covers the strip beside the
SRAMs in both spans, which has no rows and so no Activ or GatPoly, and
the centre channel between them, which already holds 33.6% Activ and has
no room for enough fill. Release 1.0's narrower column left a strip about
half as wide. Commit 58380a3 fills the span's own GDS with front-end fill
wherever it has no cell (``top_fill.py`` with ``scope=block`` in the
span's final stage). On run 53's span and top, refilled outside the flow
and merged as the final GDS merges them, the kit's density deck gave no
marker: GatPoly 16.42% of the die and the lowest Activ window 37.32%. The
span's fill rules were not checked on that GDS, and no flow stage or
sign-off has run with the change.

The record misses are the top's wire length and excepted endpoints on the
new outline. The record is renewed once the top passes the other checks.

4. Top changes on a copy of run 53
==================================

A copy of run 53's build ran the top again from its plan on the span's
views as built, twice, with three changes to the top's stages.

* The ECO makes a buffer that drives a net over its slew or capacitance
  limit in the extraction an ``sg13g2_buf_16`` in place (commit bfda2c0).
  Its first round made ``fanout260`` one, and the rounds ended with slew
  17 and capacitance 15 in the ECO's session, the board-facing pad pins
  alone, as in release 1.0.
* The first copy then stopped in the antenna join: ``hold527/A``, a new
  hold buffer on ``span_b_rdata[28]`` beside the root clock buffer in the
  centre channel, kept no joined diode after three rounds, because the
  legaliser put each diode three rows up and the router joined them only
  through Metal4. The join now picks the diode's site within ten sites of
  the pin, in the row below, the row above or the load's own row, and
  opens one by pushing neighbours aside by at most a diode width where
  none is free (clock drivers stay). The second copy joined all four loads
  in round 1.
* The clock stage's delay buffer ahead of both DAC feeds is an
  ``sg13g2_buf_16``. As an ``sg13g2_buf_8`` it drove 792 fF, and the far
  buffer of DAC A's feed took 1.549 ns.

The second copy's sign-off of those checks gave the following.

::

    PASS  slack        60 of 60 items passed, 13 s
    PASS  electrical   28 of 28 items passed, 13 s
    PASS  clocks       33 of 33 items passed, 18 s
    figures: period_ns=8.6296 setup_slack_ns=0.49185 hold_slack_ns=0.083462

The worst port skew is 1.422 ns (limit 1.5 ns). A second partial
sign-off of the copy (``--only lvs,antenna,routing,grid,placement,
structure,equiv,size,macros``) passed all nine checks, LVS with 24 items.
The copy's DRC, power, IR, gate simulation and the remaining checks were
not run, and its span GDS is run 53's, without the span's own fill.

3. Own checks
=============

The following table gives the own checks of the run. ``own-pad-load``
is not a step of this commit's ``make signoff`` and was run by hand on the
top's slow sign-off parasitics.

==================== ========================================================
Check                Result
==================== ========================================================
Flat utilization     PASS, 52.3% (band 52 to 53%)
Clock gates          PASS, 11,116 of 11,269 flops (98.6%)
Reset X check        PASS
Scan shift, capture  PASS, the span's chain (5,436 flops) and the chip's
                     two (5,662 and 5,607 flops, 3 lockup latches each),
                     every capture bit equal
Power ratio          PASS, idle 5.7% of the cells' full-load power, one
                     span 43.4% of the core's (limit 45%)
Netlist runs         PASS, latency 30.98 and 30.56 symbols, BIST 112 checks
Flat timing          PASS, no negative slack over 9 sessions; across the
                     spans' edges setup +0.259 ns and hold +0.141 ns
Strict antenna deck  PASS, no marker (2,902 s)
Pad load, 5 pF       transition 1.672 ns rise and 1.829 ns fall, pad delay
                     3.440 to 4.175 ns (``ring_out_frame``)
==================== ========================================================
