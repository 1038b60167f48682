===========================================================
Run 50: release 1.0, ``make signoff`` from a clean checkout
===========================================================

Run 50 is the release run: ``make signoff`` in a clean clone of the
repository with an empty build folder of its own, eight threads a flow
stage and ``-j 8`` for each ``signoff run``. It builds both levels from
synthesis, signs both off and runs every own check. It ended with::

    signoff: every step passed

Both levels give **SIGNOFF PASS** (the span with 28 checks, the top with
30), every own check passes, and every figure of the README's targets
table that ``make signoff`` measures is equal to the one recorded from
runs 48 and 49.

1. What ran
===========

The clone was made from commit 668998c, and ``make signoff`` started at
22:28:55 on 24 December. The end of that working session stopped it at
03:59 on 25 December, after the span's antenna stage (stamped 03:39:41).
It was started again at 03:59:36 in the same clone and build folder,
after ``git pull`` to commit f9f0045. The commits between change no input
of a flow stage: they change the README, documents and run records, the
run numbers that ``make handoff`` writes into its manifest, and add the
own check ``own-netlist-runs`` with its chaining in
``flow/scripts/signoff_all.sh``. Each flow stage is stamped with the
content of its inputs (``flow/scripts/stage.py``): every span stage up to
the antenna stage printed ``inputs unchanged`` and was not run again; the
span's antenna ECO, final and abstract stages and every top stage ran.
The run ended at 07:36:12.

The clone lies outside the work area and has no folder of locked limits
beside it, so ``signoff run`` gives the check ``lock`` as not applicable
there (at both levels). The project's copy of the lock is the one of runs
48 and 49, where ``lock`` passed.

2. Stage times
==============

For a flow stage, the minutes are those from the end of the stage
before; for sign-off and a check, its own time. The first part shared the
machine with run 49's checks (``49_antenna_join.rst``, section 5).

=============================== ======== ============ ================
Span stages                     Ended    Minutes      Minutes, run 48
=============================== ======== ============ ================
synthesis                       22:30    2            not read
floorplan to global route       22:58    28           22
detailed route                  01:23    145          133
ECO                             03:01    98           75
antenna                         03:39    38           24
stopped; started again at 03:59 none     none         none
antenna ECO                     04:52    53           42
final                           04:58    6            not read
abstract                        05:00    1            not read
sign-off (``signoff run``)      06:08    68           not read
=============================== ======== ============ ================

=================================== ======== ============ ================
Top stages and checks               Ended    Minutes      Minutes, run 49
=================================== ======== ============ ================
synthesis to clock tree             05:02    2            not read
global route                        05:03    2            not read
detailed route                      05:15    12           not read
ECO                                 05:58    43           not read
antenna                             06:03    6            not read
antenna join                        06:12    8            11.5
finishing, seal ring and fill       06:21    9            not read
sign-off (``signoff run``)          07:15    55           73
flat timing (``own-flat-timing``)   07:18    3            not read
strict antenna (``own-antenna``)    07:36    75           98
=================================== ======== ============ ================

The top's stages took 81 minutes from the span's abstract to the filled
GDS; run 48's took 72. Beside the top's sign-off ran the scan simulation
(508 s), the power ratios (1,783 s), the netlist runs (13 s) and the
clock-gate, utilization and reset checks (5 s). The time that ``make
signoff`` ran in all was 5 h 11 min to the span's antenna stage and 3 h
37 min after the restart, 8 h 48 min.

3. Databases against runs 48 and 49
===================================

=================================== ==============================================
Output                              Against run 48 (span) and run 49 (top)
=================================== ==============================================
span ``5_1_grt.odb``,               same MD5
``5_2_route.odb``, ``5_4_eco.odb``
span ``5_5_antenna.odb``            another MD5, same size (75,217,431 bytes); the
                                    DEF written from each is identical, the SPEF
                                    differs only in its ``*DATE`` line
span ``5_6_antenna_eco.odb``        another MD5; not compared further
span ``6_final.v``                  same MD5
span ``6_final.spef``               identical but for ``*DATE``
span ``6_final.gds``                another MD5; where it differs was not read
top ``6_final.v``                   same MD5
top ``6_final.spef``                identical but for ``*DATE``
top ``6_final.odb``                 same size (28,279,925 bytes); MD5 not compared
=================================== ==============================================

The netlists and parasitics of both levels are those of runs 48 and 49.
Sign-off then gives the same figures: every value in its report
(``report.json``) is equal to run 48's span report and run 49's top
report, apart from check times,
folder names in texts, the check ``lock`` (not applicable here) and the
check ``record`` (section 4). The bench's own run time differs (span
103 s against 108 s, top 114 s against 152 s), since the machine was
loaded differently.

4. Sign-off
===========

========================== ================ ================
Figure                     Span             Top
========================== ================ ================
Verdict                    PASS, 28 checks  PASS, 30 checks
Setup slack                +0.127 ns        +0.610 ns
Hold slack                 +0.098 ns        +0.085 ns
Static IR drop, worst rail 0.034%           0.784% (VSS); VDD 0.649%
Power at the workload      38.539 mW        82.388 mW
Gate simulation            14 of 14         24 of 24
Mutants, all / control     86.7% / 75%      86.7% / 90%
DRC / LVS / antenna        pass / pass /    pass / pass /
                           pass             pass
Record                     17 of 17         18 of 18
========================== ================ ================

The check ``record`` compares each figure with ``runs/signoff.csv`` as
committed with run 49; it passed at both levels, every figure equal to
the recorded one. The top's ``goals`` (4 of 4) include the die area,
8,267,508 um2.

5. Own checks
=============

================== ==========================================================
Check              Result of run 50
================== ==========================================================
own-scan           PASS, 3 chains (span 5,436 flops; chip 5,663 and 5,606)
own-power-ratio    PASS, idle 6.0% (3.781 against 62.663 mW of cells), one
                   span 43.3% (38.497 against 88.885 mW of core), cells
                   alone 51.3%
own-netlist-runs   PASS, latency A to B 30.98 and B to A 30.56 symbols, BIST
                   112 checks
own-checks         PASS, clock gates 98.6%, flat utilization 52.3%, reset X
                   check
own-flat-timing    PASS, setup +0.128 ns, hold +0.086 ns; across the span
                   edges +0.481 ns and +0.189 ns; 111 warnings a session
                   (``doc/own_checks.rst``, section 6.1)
own-antenna        PASS, no marker (4,500 s)
================== ==========================================================

6. Hand-off
===========

After ``make signoff``, ``make handoff HANDOFF_SPAN_RUN=50
HANDOFF_TOP_RUN=50`` in the clone built the 21 views from run 50's final
databases and passed its check (1 min 53 s); its manifest names run 50
for each database view and commit f9f0045 for the constraints. ``make
pinout`` read run 50's final database and wrote ``doc/pinout.rst``
unchanged (55 pads match the specification).

7. The README against run 50
============================

Each row of the README's targets table was compared with run 50's
reports and logs. Every figure that ``make signoff`` measures is equal;
the rows of ``test=workload`` and ``test=data`` are sign-off's bench
figures (112 and 224 cycles, 30.98 symbols).
Three rows come from runs that ``make signoff`` does not make, and they
were not run again: the testbench time (``signoff run --only bench`` at
commit 420929e; sign-off's notes in run 50 give 103 s and 114 s of bench
runs on a loaded machine), the long data run (``make long-data``, outside
CI), and the kit's whole deck with the extra rules (runs 33 and 38). The
row of that deck is in section 8.

8. Kit's whole deck with the extra rules
========================================

The extra rules (the kit's ``sg13g2_maximal`` deck) were started on run
50's span GDS at 07:30 with four threads, through the kit's
``run_drc.py`` with the main tables' rule groups switched off (their
tables pass in sign-off's DRC). A first start with
``--table=sg13g2_maximal`` ended in 68 s with no rule run, since that
option selects tables of the main deck only; it is not counted. At 09:09,
after 99 minutes on about one core, the extra rules had written no result
and no line after their start, as on run 48's span GDS the session
before (95 minutes). The README's row for this deck still names runs 33
and 38, on an earlier span.
