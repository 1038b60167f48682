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

``signoff run signoff/h2r_span.toml -j 8`` on run 45 took 29 minutes. Of
its checks, 25 passed (DRC, LVS, rtl, equiv, gatesim 14 of 14, mutants,
coverage, bench, crossings, routing, antenna, IR, power, macros, grid
among them), and setup at the slow corner missed. Its verdict read FAIL
because the pending rows were still those of run 44: electrical, clocks
and record failed only on rows under which nothing failed any more. With
the rows written for run 45, ``--only lock,design,slack,clocks,electrical,record``
on the same database passed every item but setup, which stayed open.

=============== =========================== ===========================
Item            Run 44                      Run 45
=============== =========================== ===========================
Setup           -0.421 ns, 13 endpoints,    -0.257 ns, 9 endpoints,
                2.053 ns in all             1.363 ns in all
Hold            -0.070 ns                   +0.100 ns
Capacitance     two pins over 300 fF        met
Clock pin slew  190.1 ps at two pins        met
Port skew       met                         met
=============== =========================== ===========================

The remaining miss is the path of run 44: lane 1's ``step_held[1]``
through the kept sign-data adder and the clamp's select, now a chain of
five ``sg13g2_buf_4`` fanout buffers (1.2 ns from 7.4 to 8.7 ns), to
``tap_b_wdata[2]``, with its capture clock earlier than its launch clock.
The register, the adder and the clamp are all inside lane 1 now, so the
cause is the clamp's fan-out of one select to 24 bits and the clock
skew between the lane's update and its write-data registers, not
distance. Neither was changed in this run.

3. Top
======

The top was built again on run 45's views (the plan and the span's
outline are run 44's) and stopped in its ECO. The slow corner's hold
session of round 1 read -2.677 ns and added 812 buffers, where run 44's
found nothing to repair (+0.179 ns), and the fast corner's session of
round 2 added 181 buffers for -0.434 ns, whose nets the incremental global
route left congested and the detailed router refused (``DRT-0352``, input
route guides are congested). Why the top's slow-corner hold differs this
much on run 45's views was not read; run 44's flat timing had already
shown a slow-corner hold miss of -0.041 ns at span B's ADC input that the
span's view hides. The top of record therefore stays run 44, on run 44's
span, and ``make signoff`` from this commit is expected to stop in the
top's ECO until that is found.
