=========================================================
Run 55: the mended RTL with the channels spread again
=========================================================

Run 55 is ``make signoff`` from a clean clone of commit 82cff24, with an
empty build folder, started at 12:36 on 26 Dec. Its RTL carries the seven
mends of run 54. Commit 82cff24 adds two changes to the span's stages,
after the causes that run 54's record gives in its section 5:

* the placement hook runs global placement twice more from the cells that
  it moved into their channels (initial density penalty 0.01, overflow
  0.1), and moves back the cells that each round takes out;
* the BIST compare's control registers (``bist_bit``, ``bist_background``,
  ``bist_check_b``) stay one per SRAM wrapper, where synthesis had merged
  those of both tap SRAMs and the history SRAM.

1. Span
=======

The hook moved 2,618 cells into their channels, and its two spreading
rounds moved 584 and 183 cells back. In 50 um columns of the lane channel
(y = 1,775 to 2,000 um, x = 0 to 1,000 um), cell area without fill and
decaps read as follows (run 54's rows are in its record, section 5).

=================== ==========================================================
Database            Columns (%)
=================== ==========================================================
Global placement    0 3 46 53 54 52 51 54 63 55 59 72 66 53 30 52 49 48 45 34
Routed              19 5 50 63 63 60 63 75 80 77 77 81 76 66 37 61 56 53 47 34
=================== ==========================================================

The channel's highest column after the repairs is 81%, against 99% in run
54, and the cells reach the channel's right end. The routed wire length is
2,335,921 um (run 54: 2,479,611 um; run 53: 2,468,862 um), and 536 nets
have more than 150 um of wire over their pins' half perimeter (run 54:
545).

===================== ============ ============ ============ ============
Stage                 Run 55       Run 54       Run 53       Unit
===================== ============ ============ ============ ============
Clock tree repair     +0.199       +0.201       +0.150       ns
Global route          0            0            0            overflow
Global route repair   -0.101       -0.615       -0.344       ns
Endpoint TNS          -0.6         -3.8         -6.1         ns
Violating endpoints   67           65           79
Routed (ECO's RCX)    -0.150       -2.269       -0.951       ns
Routed TNS            -0.45        -13.49       -3.00        ns
Routed hold           +0.018       -0.078       -0.052       ns
ECO round 1           +0.253       -2.997       -0.040       ns
ECO round 2           +0.266       stopped      +0.227       ns
ECO round 2 hold      +0.062       stopped      +0.052       ns
Antenna diodes        63           stopped      58
After antenna margin  +0.182       stopped      +0.231       ns
===================== ============ ============ ============ ============

Detailed routing took 30 minutes (1,806 s) and ended with no violation.
The ECO's first round added 1,348 cells and routed 762 nets again; the
second added 154 and closed the last capacitance pin; the third changed
nothing. The antenna stage put 63 diodes at pins above their share of the
limit and cost 84 ps of setup. The span reached its views at 14:48, 2 h 12
min after the start.

Sign-off of the span in ``make signoff`` passed 27 checks and failed
record alone, on three figures that the new RTL and layout change: power
40.982 mW (recorded 39.377), synthesized cells 36,081 (35,252) and wire
length 2,351,400 um (2,468,900). Setup is +0.1817 ns and hold +0.0570 ns.
The record was then renewed with ``signoff run --only
size,power,routing,placement,slack --record`` on the same span.

2. Top
======

The top first stopped at global route, 2 minutes after its synthesis
began (14:49 to 14:51): the repair placed two wire buffers (``wire737``,
``wire745``, ``sg13g2_buf_8``) on scan nets between the centre channel and
span B's AFE strip at y = 2,532.6 um, the top edge of the core. Such nets
go round the span through the gaps above and below it. The mended RTL's
span is 2,165.94 um high (run 53: 2,154.60 um, from the plan's larger area
budget), so the gaps are 11.34 and 15.12 um high, and the 10 um row halo
had left no row in the gap above. Commit
370749c cut the rows with a halo of 5 um above and below the spans
(``flow/scripts/cut_rows_top.tcl``); the top stopped again in the same way
(``wire741``, ``wire747``), since the plan's placement blockages around
the spans still reached 10 um above them and covered the new row. Commit
bd069ea gives those blockages the same 5 um (``HALO_Y`` in
``flow/floorplan/top_plan.py``), and the top was built again from its
plan.

The third start of the top, at 15:44 from its plan, reached its filled GDS
at 16:18 (detailed routing 3 minutes, the ECO's rounds 15). Its last ECO
round reads setup +0.486 ns in the ECO's own extraction, with 17 slew and
15 capacitance pins in the ECO's two-corner session, the board-facing pads
that sign-off holds to their tables instead (as in run 53).

3. Sign-off and own checks
==========================

``make signoff`` was started again at 15:51 in the same checkout, at
commit 2e16462, and the span's stages printed ``inputs unchanged``. The
span gives SIGNOFF PASS with 28 checks, its record included:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS h2r_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Setup +0.1817 ns, hold +0.0570 ns, static IR 0.041%, mutants 86.7% and
70.0% of the control draw, coverage 97.8% of lines and 97.6% of branches,
gate simulation 14 of 14, DRC and LVS clean.

The project's own checks on the final databases gave the following. The
power check and the netlist runs failed at first, because the power
check's Verilator build lacked the bench's folder on its include path
(the bench includes its chained tests' files); commit b675600 adds it, and
both were run again with ``make own-power-ratio own-netlist-runs``.

===================== =========================================================
Check                 Result
===================== =========================================================
Utilization           52.5% flat (band 52% to 53%)
Clock gates           11,214 of 11,367 flops behind clock gates (98.7%)
Reset X check         pass, no X or Z in 200 core cycles from cycle 300
Scan                  pass, the span's chain and the chip's two
Power ratios          idle 5.7% (3.632 against 63.827 mW of cells), one span
                      42.8% of core power (38.560 against 90.051 mW; cells
                      alone 50.4%)
Netlist runs          latency 30.98 (A to B) and 30.56 (B to A) symbols, BIST
                      112 checks
===================== =========================================================
Flat timing           setup +0.182 ns, hold +0.057 ns over 9 sessions (3 modes,
                      3 corners); across the span edges setup +0.302 ns
                      (``u_span_a`` ``reg_ack`` to ``u_ring_if``), hold +0.223
                      ns (``u_ring_if.span_b_req`` into ``u_span_b``)
Strict antenna deck   no marker on the chip GDS (3,273 s)
Pad load at 5 pF      transition up to 1.829 ns, delay up to 4.282 ns
                      (``ring_out_data``, input slew 1.588 ns)
===================== =========================================================

The top's sign-off in ``make signoff`` ran from 16:40 to 17:20 and gave
SIGNOFF PASS with 30 checks:

::

    PASS  drc          3 of 3 items passed, 2396 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS h2r_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Setup +0.4775 ns, hold +0.0778 ns, static IR 0.741% (VDD, 8.89 mV), power
87.138 mW, coverage 98.0% of lines and 98.1% of branches, mutants 90% and
90%, gate simulation 24 of 24, LVS 24 items. DRC passes with the density
rules: the span's own front-end fill (``fill`` stage) covers the
GatPoly and Activ densities that run 53's top missed. The top's record was
renewed at 16:55 with ``signoff run --only
size,placement,routing,power,slack,exceptions,constrained --record`` in
the same checkout, while this sign-off ran, and its record item, read at
the end of the run, compared with the renewed figures. A second full
sign-off of the top was started at 16:59 with the renewed record from its
start (``--out build/signoff/h2r_top-final``).

``make signoff`` itself ended with status 2, on its first
``own-power-ratio`` and ``own-netlist-runs`` steps, which were run again
after commit b675600 as given in the table above.

``make handoff HANDOFF_SPAN_RUN=55 HANDOFF_TOP_RUN=55`` at commit bb2808f
built and checked the 21 hand-off views from run 55's final databases
(``handoff check: PASS, 21 views``), and ``make pinout`` read the top's
final database: 55 pads match the specification, on the same edges in the
same order.

4. Not run
==========

The release run of release 1.1 (``make signoff`` from a clean clone of the
release commit), ``signoff run --release`` on both levels and the kit's
deck with the extra rules on run 55's span GDS were not run.

The span's recorded ``timed_endpoints`` was still run 53's (48,353, within
the record's tolerance of run 55's 48,834) and was renewed with ``signoff
run --only constrained,exceptions --record``.

The second full sign-off of the top (``--out build/signoff/h2r_top-final``,
16:59 to 17:47), with the renewed record from its start, gave the same
verdict and figures:

::

    PASS  drc          3 of 3 items passed, 2666 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS h2r_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
