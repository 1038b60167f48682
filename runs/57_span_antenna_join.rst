=================================================================
Run 57: the span's antenna join stage and the top's hold patch
=================================================================

Run 57 builds both levels from an empty build folder in a clean clone.
``make flow-span-eco`` ran at commit 9aae339 from 01:07 on 27 Dec,
through synthesis, placement, the tree, routing and the ECO's three
rounds. The clone was then moved to commit fe0f2b3, which adds the span's
antenna join stage, and ``make signoff SIGNOFF_FLAGS="--release --record"``
ran from 03:29. Its stage stamps found every span stage through the ECO
unchanged (``inputs unchanged``), since no input of those stages differs
between the two commits; the span's antenna stages, its finishing, its
views and the whole top ran at commit fe0f2b3.

1. Why
======

Run 56's chip GDS failed the strict copy of the kit's antenna deck
(``make own-antenna``) on three nets:

* Metal3 234.4 against 200 at ``A_BIST_ADDR[4]`` of ``u_eq``'s SRAM in
  both spans. The span's antenna stage had put a diode on the net, but in
  the row 42 um below the pin, and the router joined it only through
  Metal4; the router itself still read 161.1 (0.81 of the plain ratio)
  on the pin's Metal3 after the stage, which the stage reported and left.
* Metal3 209.2 at span B's ``hold7480`` on the input port
  ``reg_wdata[6]``: the top's metal in front of the span pin counts in
  the chip's GDS, and the span's router cannot see it.

2. The stage
============

``flow/scripts/antenna_join.tcl`` gains a block mode (``H2R_JOIN_PORTS``):
each standard-cell load of one of the span's input ports is judged at the
port pin's layer, and each SRAM input whose router ratio is above the
macro share (0.60) on a layer without a joined diffusion is judged on
that layer. A gate that the router holds to the plain ratio there gets a
diode in the next row under its pin (for an SRAM pin, in the rows nearest
the pin), its net is routed again, and the reading is repeated, up to
three rounds. The stage ``flow-span-antenna-join`` runs after the antenna
ECO stage; ``make check-span-antenna-join SPAN_JOIN_ODB=...`` gives the
reading alone.

On run 56's final span database the check failed, as it must: 63 gates
without a joined diode, 61 of the 67 standard-cell loads of input ports
(hold buffers) and two SRAM inputs (``A_BIST_ADDR[4]`` of ``u_eq`` and
``A_BIST_BM[14]`` of lane 1's tap SRAM). The stage on run 56's antenna ECO database, with four
threads in a scratch folder, joined 62 in its first round and the last
(``hold7695`` on ``reg_addr[0]``) in its second: 64 diodes, 13 cells
pushed aside, setup +0.257 ns and hold +0.096 ns after extraction.

3. Span
=======

The span's stages through the ECO repeat run 56's figure for figure, and
the ECO's database has the same MD5 as run 56's: the
same plan (1,007.04 by 2,169.72 um, 36,283 cells), no overflow, detailed
routing with no violation, and the ECO's three rounds at -0.024, +0.221
and +0.260 ns of setup (hold +0.047, -0.036 and +0.100 ns), with 1,766
cells in the first round. The antenna stage added the same 65 diodes and
again left three pins above their share, ``A_BIST_ADDR[4]`` of ``u_eq``
(161.1 on Metal3) among them; setup +0.258 ns and hold +0.098 ns after
it. No antenna ECO round was needed.

The new join stage read 63 gates without a joined diode (61 port loads
and two SRAM inputs), joined 62 in its first round and ``hold7695`` on
``reg_addr[0]`` in its second: 64 diodes, 13 cells pushed aside, setup
+0.257 ns and hold +0.096 ns after extraction, the same figures as the
scratch run on run 56's database (section 2).

=================== ============ ============
Stage               Started      Took
=================== ============ ============
Synthesis to ECO    01:07        2 h 22 min
Antenna margin      03:29        24 min
Antenna join        03:53        26 min
Finish, fill, views 04:19        6 min
=================== ============ ============

The span reached its views at 04:25, 3 h 18 min after the start, with
eight threads.

4. Top
======

The top was built from its plan at 04:25, beside the span's sign-off, and
reached its filled GDS at 05:11 (46 minutes). Global route had no
overflow and detailed routing ended with no violation. The ECO's two
rounds read setup +0.352 ns in their two-corner session (run 56: +0.534
ns), and the same hold artefact as before (-1.706 ns in that session,
while each one-corner hold session read +0.042 ns). The antenna stage
added 13 diodes; the antenna join stage read 5 of 106 loads of span
outputs without a joined diode, joined four in its first round and
``hold544`` in its second (6 diodes, 13 cells pushed aside).

The top's sign-off with ``--release`` (started by hand at 05:16, after
the span's) failed one item before it was stopped:

::

    FAIL  slack        57 of 60 items passed, 45 s
            fail hold/func/fast_1p32V_m40C: -0.007047 ns (at least 0), u_ring_if.reg_addr[0]$_DFFE_PN0P_/Q to u_chip_regs.reg_rdata[27]$_DFFE_PN0P_/D; 1 of 847 endpoints miss, by 0.007047 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.007072 ns (at least 0), u_ring_if.reg_addr[0]$_DFFE_PN0P_/Q to u_chip_regs.reg_rdata[27]$_DFFE_PN0P_/D; 1 of 1352 endpoints miss, by 0.007072 ns in all

Every other item it had ended passed, LVS (24 items), IR, power, bench,
coverage and gate simulation (24 of 24) among them. On the failing path
the capture clock reaches ``u_chip_regs.reg_rdata[27]`` 0.56 ns after
the launch clock reaches ``u_ring_if.reg_addr[0]``: behind the tree
buffer ``clkbuf_1_1_3_clk_core_p2c`` (368 fF) the clock gate ``_1149_``
and its input wire add 0.47 ns, where the launch side's gate ``_1147_``
adds 0.13 ns. The data path is
three gates (0.21 ns after the launch flop's 0.21 ns).

The hold patch stage (``flow/scripts/hold_patch.tcl``, commit 4fd5c21;
its first run stopped since ``insert_buffer`` numbers the names it is
given, mended in commit 1df9fbe) put one ``sg13g2_dlygate4sd3_1``
in front of that pin on the antenna join's database, legalised it alone
and routed the two nets again (no violation, no antenna repair): setup
+0.358 ns in the ECO's session afterwards. ``make top-fill`` from 05:41
ran the patch, the final stage and the fill again (11 minutes); the
top's sign-off and every own check on the top then ran on that layout
from 05:52.

5. Sign-off and own checks
==========================

``make signoff`` was started with ``SIGNOFF_FLAGS="--release --record"``.
``signoff`` refuses that pair (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the
sign-off steps of that run ended at once, and the flat timing and pad
load after the top's failed for want of its parasitics. Each sign-off was
run again by hand with ``--release`` alone (``make signoff-span`` and
``make signoff-top`` with ``SIGNOFF_FLAGS=--release``), into its usual
folder: the span's from 04:40 at commit fe0f2b3, the top's as in section
4 and then on the patched top. The record item compares with
``runs/signoff.csv`` as committed, whose span rows are run 55's.

The top's sign-off on the patched top, from 05:52 at commit 1df9fbe,
passed 29 items, slack among them, and failed its record:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 1190, recorded as 1164 (within 0.02)
    SIGNOFF FAIL h2r_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Its other figures: setup +0.358 ns, hold +0.010 ns, static IR 0.752%
(9.03 mV), power 87.836 mW, wire length 448,917 um, cell area 60,122
um2, coverage 98.0% of lines and 98.2% of branches, mutants 90% and 90%,
gate simulation 24 of 24, bench 134 s. The count of excepted endpoints follows
the top's netlist after repair, which differs from run 56's. ``signoff run signoff/h2r_top.toml --only
exceptions,constrained --record`` wrote the top's new counts (4,168
timed, 1,190 excepted; commit 377e7e7), and the top's sign-off ran once
more from 06:44 at that commit.

The pad load ran after the second of these sign-offs, on its slow
parasitics. Flat timing started with it and failed, since the third
sign-off emptied its folder, parasitics included, while the check read
them (``cannot read file .../parasitics/typ_1p20V_25C.spef``); it ran
again once that sign-off had written them anew.

The span gives SIGNOFF PASS with 28 checks:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS h2r_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Setup +0.257 ns, hold +0.096 ns, static IR 0.029% (0.347 mV), power
41.339 mW, 36,283 cells, cell area 740,079 um2, wire length 2,360,405 um,
mutants 86.7% and 70.0% of the control draw, coverage 97.9% of lines and
97.6% of branches, gate simulation 14 of 14, DRC and LVS clean.

The top's last sign-off, from 06:44 at commit 377e7e7, gives SIGNOFF PASS
with 30 checks:

::

    PASS  drc          3 of 3 items passed, 2962 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS h2r_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its figures equal those of the sign-off before it: setup +0.358 ns, hold
+0.010 ns, static IR 0.752% (VSS 9.03 mV, VDD 0.72%), power 87.836 mW,
DRC with the density rules and LVS clean, mutants 90% and 90% (the same
survivors), gate simulation 24 of 24; the bench took 141 s.

The own checks on the patched top (own-scan, own-checks, own-power-ratio,
own-netlist-runs and own-antenna from 05:52, own-pad-load after the
second top sign-off, own-flat-timing again from 06:46):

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
Flat timing           FAIL: setup +0.198 ns (across the edge, ``u_span_a``
                      ``reg_ack`` to ``u_ring_if.response_rdata[1]``), hold
                      -0.0002 ns on one path inside the top,
                      ``u_chip_regs.bist_mode[1]`` to the ``SCD`` pin of
                      ``u_chip_regs.reg_rdata[1]``, fast corner, func and
                      shift; across the edges hold +0.183 ns
                      (``u_adc_a.adc_sample[14]`` into ``u_span_a``)
Strict antenna deck   pass: no marker on the chip GDS
Pad load at 5 pF      transition up to 1.829 ns, delay up to 4.203 ns
                      (``ring_out_data``, input slew 1.441 ns)
===================== =========================================================

The strict antenna deck also ran on the top's GDS before the hold patch
(own-antenna from 05:10 in ``make signoff``): no marker, 4,153 s; on
the patched top's GDS it took 4,168 s. The
pictures in ``runs/`` are run 57's (``make span-picture top-picture
routed-pictures ir-picture``; the placed pictures equal run 56's).
``make check-span-antenna-join`` was not run on run 57's final span
database; its join stage's own last reading found every gate joined.

6. Hand-off, not run, and noticed
=================================

* ``make handoff HANDOFF_SPAN_RUN=57 HANDOFF_TOP_RUN=57`` built and checked
  the 21 hand-off views from the patched top (``handoff check: PASS, 21
  views``), and ``make pinout`` read it: 55 pads match the specification.
* The kit's whole DRC deck with its extra rules was not run on run 57's
  span GDS; on run 56's it found no error in the extra rules.
* ``make long-data`` was not run again; the RTL is that of its last run.
* The top ECO's one-corner hold sessions read the top's worst hold as
  +0.042 ns, while sign-off read -0.007 ns on the path patched here. The
  cause of that difference was not looked into; the patch stands for it.
* The top's setup in the ECO's session fell from +0.534 ns (run 56) to
  +0.352 ns, with the span's views changed only by the join stage's
  diodes on its input ports.
* Open: flat timing's hold miss of 0.2 ps (section 5, and the
  ``flat_timing`` row of ``signoff/pending``). The path lies inside the
  top, where the top's sign-off reads the worst hold as +0.010 ns, and is
  a scan data input in func mode. A second pin in the hold patch stage's
  list would take it, with the top's final stage, sign-off and own checks
  again; that was not run.
* The span's recorded figures are still run 55's (the record item passed);
  the top's endpoint counts were renewed from run 57 (section 5).
* The top's mutant survivors in this draw include
  ``u_span_b.u_dfe_slicer.dfe_push`` without reset,
  ``u_ring_if.error_timeout`` stuck at 0 and ``u_clk_rst.gate_open_q``
  without reset (90% of both draws pass).
* The bench took 134 s and 141 s in the top's last two sign-offs, over
  the 40 s asked for.
