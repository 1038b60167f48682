=========================================
Run 45: the span's ECO with three rounds
=========================================

Run 45 takes run 44's routed span (``5_3_routed.odb``, the router's
database) through the ECO of commit 28cf65e, then the span's finishing
stage and its views, with the flow's own commands and eight threads, in a
build folder of its own. Everything before the ECO is run 44's. Two rules
of the ECO changed, each from run 44's rounds.

* A round that loses up to 50 ps of setup while it closes hold, slew or
  capacitance misses is taken. Run 44's second round lost 31 ps and closed
  a hold miss of -0.070 ns and two capacitance pins, and was rejected.
* No slow-net buffer goes in front of one that an earlier round added.
  Run 44 had stacked two ``sg13g2_buf_16`` behind an ``o21ai_1``, each
  round seeing the slow input of the buffer before it.

1. Layout
=========

The following table gives the ECO's own extraction at the slow corner.
Round 1 is run 44's, since its rules did not change.

================= ========== ========= ========= ====== ===========
Database          Setup (ns) TNS (ns)  Hold (ns) Slew   Cap. pins
================= ========== ========= ========= ====== ===========
Routed            -0.933     -5.55     -0.077    15     18
ECO round 1       -0.421     -2.06     -0.070    0      2
ECO round 2       -0.353     -1.64     +0.045    0      0
ECO round 3       -0.257     -1.36     +0.100    0      0
================= ========== ========= ========= ====== ===========

Round 2 split the two clock leaves that round 1's buffers had left with
far registers (``h2r_leaf_7_0`` among them), buffered ``u_eq``'s
``A_DOUT[30]`` at its pin (58.0 fF) and buffered two slow nets; round 3
buffered two more. Every round's pre-route estimate read +0.16 ns or
better, against its routed result 0.4 to 0.6 ns worse.

2. Sign-off
===========

``signoff run signoff/h2r_span.toml -j 8`` on run 45 is summarised below.

PENDING

The remaining miss is the path of run 44: lane 1's ``step_held[1]``
through the kept sign-data adder and the clamp's select to
``tap_b_wdata[2]``, with its capture clock earlier than its launch clock.

3. Top
======

PENDING
