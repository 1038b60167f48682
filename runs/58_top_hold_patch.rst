=====================================================
Run 58: a second pin in the top's hold patch stage
=====================================================

Run 58 continues run 57 in its clone and build folder. Its span is run
57's, unchanged. At commit 3c85bdb the top's hold patch stage lists a
second pin, and ``make top-fill SPAN_AS_BUILT=1`` ran the patch, the
final stage and the fill again from 08:46 on 27 Dec (15 minutes); every
earlier top stage printed ``inputs unchanged``. The top's sign-off with
``--release`` and every own check on the top then ran on that layout.

1. Why
======

Run 57's flat timing of both levels in one STA (``make own-flat-timing``)
failed hold by 0.2 ps at the fast corner in func and shift:

::

    FLAT-MISS hold -0.0002 top u_chip_regs.bist_mode[1]$_DFFE_PN0P_/CLK u_chip_regs.reg_rdata[1]$_DFFE_PN0P_/SCD

The path is a direct scan chain link, from the flop's output net to the
scan data pin of the next flop, inside the top. The top's sign-off alone
read the top's worst hold as +0.010 ns, on another endpoint.

2. Fix
======

``TOP_HOLD_PATCH`` in ``flow/flow.mk`` names
``u_chip_regs.reg_rdata[1]$_DFFE_PN0P_/SCD`` beside the pin of run 57,
with its reason. The link has no logic, so a delay cell costs no setup
that matters. The stage's log:

::

    hold_patch: hold_patch_01081 (sg13g2_dlygate4sd3_1) in front of u_chip_regs.reg_rdata[27]$_DFFE_PN0P_/D on hold_patch_net_01080, from _0022_
    hold_patch: hold_patch_01082 (sg13g2_dlygate4sd3_1) in front of u_chip_regs.reg_rdata[1]$_DFFE_PN0P_/SCD on hold_patch_net_01081, from u_chip_regs.bist_mode_q\[1\]
    hold_patch: 0 rounds of the router's antenna repair
    hold_patch: 2 delay cells added

The ECO's two-corner session read setup +0.368 ns afterwards, and the
same hold artefact of that session as before (-1.781 ns, against -1.782
ns after run 57's antenna join).

3. Sign-off and own checks
==========================

The top's sign-off (``make signoff-top SIGNOFF_FLAGS=--release
SPAN_AS_BUILT=1 SIGNOFF_JOBS=6``, from 09:01, 2,947 s) gives SIGNOFF PASS
with 30 checks:

::

    PASS  drc          3 of 3 items passed, 2933 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS h2r_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone has no locked limits beside it, so the lock item reads not
applicable there, as in run 57.

The own checks ran on the final databases of both levels: own-scan,
own-checks and own-power-ratio followed by own-netlist-runs beside the
sign-off, and own-flat-timing, own-pad-load and own-antenna once the
sign-off had ended, since flat timing and pad load read its parasitics.

============================== ================ ================
Figure                         Run 57 (patched) Run 58
============================== ================ ================
Top sign-off setup             +0.358 ns        +0.368 ns
Top sign-off hold              +0.010 ns        +0.0106 ns
Flat timing setup              +0.198 ns        +0.207 ns
Flat timing hold               -0.0002 ns       +0.023 ns
Flat timing hold, across edges +0.183 ns        +0.183 ns
Top cell area                  60,122 um2       60,138 um2
Top wire length                448,917 um       448,933 um
Static IR, top                 0.752%           0.752%
Power, workload                87.836 mW        87.836 mW
Pad load, worst delay          4.203 ns         4.201 ns
============================== ================ ================

Flat timing, as the check prints it:

::

    Mode   Corner            Setup WNS        TNS   Viol   Hold WNS        TNS   Viol  Unannot  Warn   Time
    func   slow_1p08V_125C       0.207      0.000      0      0.286      0.000      0        0   111    56s
    func   fast_1p32V_m40C       5.155      0.000      0      0.023      0.000      0        0   111    53s
    shift  fast_1p32V_m40C      13.366      0.000      0      0.023      0.000      0        0   111    51s
    flat_timing: PASS, no negative slack over 9 sessions (SPEF)

The strict copy of the kit's antenna deck marks nothing on the chip's GDS
(3,899 s with four threads):

::

    markers: all                   0
    over the limit: 0 markers, 0 gates, 0 nets (0 of them with a metal ratio at or below 220)
    antenna_check: PASS, no marker

The other own checks repeat run 57's figures: utilization 52.7%, clock
gates 98.7%, reset X check pass, scan pass on the span's chain (5,496
flops) and the chip's two (5,727 and 5,662), power ratios 5.6% idle and
42.8% for one span (cells alone 50.4%), netlist runs 30.98 and 30.56
symbols with 112 BIST checks.

4. Hand-off, not run, and noticed
=================================

* ``make pinout handoff HANDOFF_SPAN_RUN=57 HANDOFF_TOP_RUN=58`` built and
  checked the 21 hand-off views (``handoff check: PASS, 21 views``), and
  the pinout read 55 pads that match the specification. The routed top
  and IR pictures in ``runs/`` are run 58's (``make routed-pictures
  ir-picture``); the span's are run 57's.
* The span was not built or signed off again; its sign-off of run 57
  stands (SIGNOFF PASS, 28 checks, at commit fe0f2b3).
* The kit's whole DRC deck (``run_drc.py`` without
  ``--disable_extra_rules``, ``--mp=2``) ran on run 57's span GDS in
  5,321 s. Its extra rules found no error
  (``Number of DRC errors for maximum rule set: 0``). The main deck's
  metal density rules marked the span alone 43 times, as on run 56's
  (M1.j to M5.j and TM2.c once each, M2Fil.h, M4Fil.h and M5Fil.h 10
  times each, M3Fil.h 7 times). The span's metal is filled by the top
  over it, whose sign-off DRC passes the density rules.
* The top's mutant survivors are those of run 57
  (``u_span_b.u_dfe_slicer.dfe_push`` without reset,
  ``u_ring_if.error_timeout`` stuck at 0, ``u_clk_rst.gate_open_q``
  without reset; 90% of both draws caught). The bench took 129 s.
