=========================================================
Run 56: the transmit history mend on the square die
=========================================================

Run 56 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit bd0d063, with an empty build folder, started at 18:46 on 26 Dec.
Its RTL carries the transmit history mend of commit 8d44bb5: the span's
``idle`` output, which lets the top stop a disabled span's clock, waits
until 192 idle symbols have passed since the last symbol in another mode,
and BIST mode without a run no longer holds the history (Interface,
section 2.3; Span Control and Top, sections 3.2.1.5 and 3.2.1.6). The
checkout was moved to commit 2633bd1 at 20:33, before any step that reads
the changed files: those commits add the bench tests echo_gap,
history_gap and echo_lms (H2R Top-Level Testbench, sections 2.12 and
2.14) and touch no flow-stage input.

1. Span
=======

The span's plan gave a column of 1,007.04 by 2,169.72 um, one row (3.78
um) taller than run 55's, from the synthesized area (36,283 cells against
36,086).

===================== ============ ============ ============
Stage                 Run 56       Run 55       Unit
===================== ============ ============ ============
Clock tree repair     +0.200       +0.199       ns
Global route          0            0            overflow
Global route repair   -0.335       -0.101       ns
Routed (ECO's RCX)    -0.708       -0.150       ns
Routed TNS            -4.59        -0.45        ns
Routed hold           -0.057       +0.018       ns
ECO round 1           -0.024       +0.253       ns
ECO round 2           +0.221       +0.266       ns
ECO round 2 hold      -0.036       +0.062       ns
ECO round 3           +0.260       no change    ns
ECO round 3 hold      +0.100       no change    ns
Antenna diodes        65           63
===================== ============ ============ ============

The worst routed paths were the write-back data of lane 1's tap SRAM
(``g_lane[1].u_lane.tap_b_wdata``); the ECO's first round took them with
useful skew (four stages on each) and added 1,766 cells, the second 141
and the third 25. Detailed routing took 32 minutes (1,912 s) and ended
with no violation, the ECO's three rounds 67 minutes and the antenna stage
21. The span reached its views at 21:29, 2 h 43 min after the start.

The span's sign-off in ``make signoff``, with ``--release``, ran from 21:29
to 22:09 and gave SIGNOFF PASS with 28 checks:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS h2r_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Setup +0.258 ns, hold +0.098 ns, static IR 0.030%, power 41.338 mW,
36,283 cells, wire length 2,360,251 um, mutants 86.7% and 70.0% of the
control draw (26 of 30 and 14 of 20), coverage 97.9% of lines and 97.6%
of branches, gate simulation 14 of 14, DRC and LVS clean. The record
held: every figure lies within 2% of run 55's.

2. Top
======

The top's first build, from 21:29 beside the span's sign-off, stopped in
its antenna join stage at 22:26 with two loads of span outputs still
without a joined diode after three rounds:

* ``_1055_/B`` on ``span_b_scan_out``, in the only row below span B. The
  taller span leaves gaps of 11.34 um above and below it, and the 5 um row
  halo kept one row in each, so each diode could go only beside its load,
  where the router joined it above Metal2;
* ``hold380/A`` on ``span_a_rdata[23]`` in the full centre channel, where
  no slot lay within ten sites and the legaliser put each of three diodes
  35 to 50 um away.

Commit c39ba0c gives the rows and the plan's blockages a halo of 3 um
above and below the spans, which keeps two rows in each gap, and lets the
join stage look within thirty sites when three rows have no slot within
ten. The top was built again from its plan at 22:34 in the same checkout
(``make top-fill``); the span's stages were not touched.

The second build reached its filled GDS at 23:27 (53 minutes, beside the
span's other work). Global route had no overflow, detailed routing took 4
minutes and ended clean, and the ECO's two rounds read setup +0.534 ns in
their two-corner session. The antenna join stage put 4 diodes in one
round, and every load of a span output then had a diode joined at the
span pin's layer.

3. The RTL after the run
========================

The own reset X check (Icarus) could not compile the RTL of the run:
``span_ctrl.sv`` used ``bist_request`` ahead of its declaration, which
Verilator, slang and Yosys accept. Commit 0b280b9 moves the two
declarations up and changes no logic. The flow's synthesis of the span
from commit 0b280b9 (``make flow-span-synth`` in a scratch clone) gives a
netlist equal to run 56's line for line but for its ``src`` attributes,
which carry the checkout's path and the new line numbers. Run 56's layout
is therefore kept. The top's sign-off, the own checks and a second span
sign-off were run at commit 0b280b9 on run 56's databases (section 4).

The stage stamps hash the RTL's content, so ``make signoff`` from commit
0b280b9 builds the span again from synthesis; that rebuild was not run.

4. Sign-off and own checks
==========================

The top's sign-off (``signoff run signoff/h2r_top.toml --release``) ran
at commit 0b280b9 from 23:27 to 00:16 and failed two of its 30 items:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail h2r_span: build/signoff/h2r_span/report.json says PASS, but changed since: rtl/span/span_ctrl.sv
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 1164, recorded as 1206 (within 0.02)
    SIGNOFF FAIL h2r_top (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, rebuilt, faults

The span's report is that of its sign-off at commit 2633bd1, before the
declaration move. The excepted endpoints follow the top's new placement.
The other items passed: setup +0.4826 ns, hold +0.0216 ns, static IR
0.753% (VSS, 9.04 mV; VDD 0.730%), power 87.825 mW, DRC with the density
rules (863 rules), LVS (42,928 instances, 2,464 nets), coverage 98.0% of
lines and 98.2% of branches, mutants 90% and 90%, gate simulation 24 of
24, wire length 446,245 um. The top's record was renewed with ``signoff
run --only size,placement,routing,power,slack,exceptions,constrained
--record``; the top's sign-off was not run again after it. A second
sign-off of the span at commit 0b280b9 (``--out
build/signoff/h2r_span-0b280b9``, three jobs) had passed every item it
had ended, macros and sdc among them, when this record was written, and
had not ended.

The span's mutant draw on commit 0b280b9's RTL (``--only
lock,design,bench,coverage,mutants``) gives 86.7% (26 of 30) and 70.0%
(14 of 20), the same as on commit 2633bd1, with the same survivors. The
draw's four survivors are ``elastic_store`` ``discarded[4]`` stuck at 1
in the settle compare, the FFE's Booth carry-in of ``mac_sample[14]``
stuck at 0, ``u_ffe.q_valid`` without reset and ``u_viterbi``
``branch_even[3]`` stuck at 0; the control draw's six are in the
sign-off's ``mutants.csv``. Before the echo_gap test, the idle symbol
counter's increment with bit 0 inverted (a clock stop after 96 idle
symbols) survived as well, and the draw read 83.3%.

The own checks ran at commit 0b280b9 on run 56's final databases.

===================== =========================================================
Check                 Result
===================== =========================================================
Utilization           52.7% flat (band 52% to 53%)
Clock gates           11,236 of 11,389 flops behind clock gates (98.7%)
Reset X check         pass, no X or Z in 200 core cycles from cycle 300
Scan                  pass: the span's chain (5,496 flops) and the chip's two
                      (5,727 and 5,662 flops, 3 lockup latches each)
Power ratios          idle 5.6% (3.607 against 64.423 mW of cells), one span
                      42.8% of core power (38.833 against 90.648 mW; cells
                      alone 50.4%)
Netlist runs          latency 30.98 (A to B) and 30.56 (B to A) symbols, BIST
                      112 checks
Flat timing           setup +0.258 ns, hold +0.017 ns over 9 sessions (3 modes,
                      3 corners); across the span edges setup +0.322 ns
                      (``u_span_a`` ``reg_ack`` to ``u_ring_if``), hold +0.228
                      ns (``u_ring_if.span_b_req`` into ``u_span_b``)
Strict antenna deck   FAIL: 30 markers on 3 nets. Metal3 ratio 234.4 at
                      ``A_BIST_ADDR[4]`` of ``u_eq`` in both spans (the span's
                      antenna stage read 161.1 there and left it), and 209.2
                      at span B's ``hold7480`` on ``reg_wdata[6]``
Pad load at 5 pF      transition up to 1.829 ns, delay up to 4.238 ns
                      (``ring_out_frame``, input slew 1.506 ns)
===================== =========================================================

``make handoff HANDOFF_SPAN_RUN=56 HANDOFF_TOP_RUN=56`` built and checked
the 21 hand-off views (``handoff check: PASS, 21 views``), and ``make
pinout`` read the top's final database: 55 pads match the specification.
The pictures in ``runs/`` are run 56's (``make span-picture top-picture
routed-pictures ir-picture``).

The kit's whole DRC deck (``run_drc.py`` without ``--disable_extra_rules``,
``--mp=2``) ran on run 56's span GDS in 5,204 s. Its extra rules
(``sg13g2_maximal``) found no error. The main deck's metal density rules
marked the span alone 43 times: global density of Metal1 to Metal5 and
TopMetal2 (M1.j to M5.j, TM2.c) and 800 um windows of Metal2 to Metal5
(M2Fil.h to M5Fil.h). The span's GDS carries front-end fill only, and its
metal is filled by the top over it, whose sign-off DRC passes the density
rules.

``make long-data`` on the RTL of commit 8d44bb5 (the same logic) passed:
0 errors in 10,666 to 15,670 triplets, replay exact, slicer error 436 to
485 rms.


5. Not run
==========

Release 1.1 is not made. No run is ``make signoff`` from a clean clone
of one commit: the top's fix (commit c39ba0c) and the declaration move
(commit 0b280b9) came after run 56's start, and a run from commit 0b280b9
builds the span again from synthesis, since the stage stamps hash the
RTL's content. Neither level is signed off at commit 0b280b9: the span's
second sign-off had not ended, and the top's sign-off was not run again
after its record was renewed.

The strict antenna deck's three nets need a diode each: at ``u_eq``'s
``A_BIST_ADDR[4]`` inside the span, which the span's antenna stage must
take at the strict deck's reading rather than the router's, and at span
B's ``hold7480``. No ECO was made for them.

The span's recorded figures are still run 55's; its record item passed,
since each of run 56's lies within 2% of them.

