===========================================================
Run 59: release 1.1, ``make signoff`` from a clean checkout
===========================================================

Run 59 is the release run of the current RTL: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit b7c2c86 with an empty
build folder of its own, eight threads a flow stage and ``-j 8`` for each
``signoff run``. It started at 08:43 on 27 Dec and ran without a stop. It
builds both levels from synthesis, signs both off and runs every own
check. It ended with::

    signoff: every step passed

``make signoff`` took 5 h 17 min in all (08:43 to 14:00).

1. What ran
===========

Commit b7c2c86 holds the flow inputs of run 58, that is the span of run
57 and the top's hold patch stage with two pins. The commits after it
change documents, run records, pictures, ``signoff/pending`` and the run
numbers that ``make handoff`` writes into its manifest only;
``signoff/pending`` then held the row ``flat_timing`` of run 57's own
check, which ``signoff`` does not read as one of its items.

The clone lies outside the work area and has no folder of locked limits
beside it, so ``signoff run`` gives the check ``lock`` as not applicable
there, at both levels.

The run repeats runs 57 and 58 exactly. The final netlists of both
levels and the span's GDS have the MD5 of runs 57 and 58, and the DEF
written from the top's final database equals run 58's line for line. The
span's ECO read the same figures round by round as run 57 (setup
-0.024, +0.221 and +0.260 ns).

2. Stage times
==============

For a flow stage, the clock time at which its stamp was written; the
minutes are those from the stage before.

=============================== ======== ============ ================
Span stages                     Ended    Minutes      Minutes, run 57
=============================== ======== ============ ================
synthesis                       08:44    1            1
floorplan to clock tree         08:52    8            9
global route                    08:58    6            6
detailed route                  09:53    55           51
ECO                             11:11    78           75
antenna and antenna ECO         11:34    23           24
antenna join                    11:56    22           26
final, fill and views           12:02    6            6
sign-off (``signoff run``)      12:41    39           36
=============================== ======== ============ ================

The span ran beside run 58's sign-off and checks until 11:00, and beside
a DRC run of two processes on run 57's span GDS from 10:56 to 12:25.

=================================== ======== ============
Top stages and checks               Ended    Minutes
=================================== ======== ============
synthesis to global route           12:04    2
detailed route                      12:13    9
ECO                                 12:35    22
antenna                             12:41    6
antenna join                        12:45    4
hold patch                          12:54    9
seal ring, final and fill           13:00    6
sign-off (``signoff run``)          13:44    44
flat timing (``own-flat-timing``)   13:47    3
strict antenna (``own-antenna``)    14:00    60
=================================== ======== ============

The top took 58 minutes from the span's views to its filled GDS.

3. Sign-off
===========

The span gives **SIGNOFF PASS** with ``--release`` and 28 checks:

::

    PASS  mutants      2 of 2 items passed, 2343 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS h2r_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Setup +0.257 ns, hold +0.096 ns, static IR 0.029% (0.347 mV), power
41.339 mW, 36,283 cells, cell area 740,079 um2, wire length 2,360,405 um,
mutants 86.7% and 70.0% of the control draw, coverage 97.9% of lines and
97.6% of branches, gate simulation 14 of 14, DRC and LVS clean. The bench
took 65 s.

The top gives **SIGNOFF PASS** with ``--release`` and 30 checks:

::

    PASS  drc          3 of 3 items passed, 2615 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS h2r_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its figures equal run 58's: setup +0.368 ns, hold +0.0106 ns (func,
fast corner, ``u_tx_timer.dac_load`` to ``u_dac_b.word_q[0]``), static IR
0.752% (VSS 9.03 mV, VDD 0.72%), power 87.836 mW, cell area 60,138 um2,
wire length 448,933 um, 4,168 timed and 1,190 excepted endpoints,
coverage 98.0% of lines and 98.2% of branches, mutants 90% and 90%, gate
simulation 24 of 24, DRC with the density rules and LVS (24 items)
clean. The bench took 122 s.

4. Own checks
=============

Every own check passes on the final databases of both levels, with the
figures of run 58:

===================== =========================================================
Check                 Result
===================== =========================================================
Utilization           52.7% flat (band 52% to 53%)
Clock gates           11,236 of 11,389 flops behind clock gates (98.7%)
Reset X check         pass, no X or Z in 200 core cycles from cycle 300
Scan                  pass: the span's chain (5,496 flops) and the chip's two
                      (5,727 and 5,662 flops, 3 lockup latches each)
Power ratios          idle 5.6% (3.615 against 64.434 mW of cells), one span
                      42.8% of core power (38.843 against 90.659 mW; cells
                      alone 50.4%)
Netlist runs          latency 30.98 (A to B) and 30.56 (B to A) symbols, BIST
                      112 checks
Flat timing           setup +0.207 ns, hold +0.023 ns over 9 sessions; across
                      the edges setup +0.207 ns and hold +0.183 ns
Strict antenna deck   pass: no marker on the chip GDS (3,582 s)
Pad load at 5 pF      transition up to 1.829 ns, delay up to 4.201 ns
                      (``ring_out_data``, input slew 1.437 ns)
===================== =========================================================

``make pinout handoff HANDOFF_SPAN_RUN=59 HANDOFF_TOP_RUN=59`` in the
clone built and checked the 21 hand-off views (``handoff check: PASS, 21 views``), and the pinout
read 55 pads that match the specification.

5. Not run, and noticed
=======================

* The kit's whole DRC deck with its extra rules ran on run 57's span GDS,
  which has the MD5 of run 59's (run 58 record). It was not run on run
  59's files.
* ``make long-data`` was not run; the RTL is that of its last run.
* The pictures in ``runs/`` are run 58's; the layout is the same.
* The top's mutant survivors are those of runs 57 and 58
  (``u_span_b.u_dfe_slicer.dfe_push`` without reset,
  ``u_ring_if.error_timeout`` stuck at 0, ``u_clk_rst.gate_open_q``
  without reset), and the span's control draw is caught by exactly 70.0%.
* The bench took 122 s at the top's sign-off, over the 40 s asked for.
* The top ECO's one-corner hold session and sign-off still differ on the
  paths that the hold patch stage takes (run 57 record); the cause was not
  looked into.
