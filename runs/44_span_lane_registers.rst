======================================================
Run 44: one step register per lane, and the chip again
======================================================

Run 44 builds both levels from synthesis on, in a build folder of its own,
on a machine whose earlier build folders were gone. The span's stages up to
its ECO ran from commit 380d7e2, the ECO and everything after it from
commit b242eed, and the top from commit 7637c97 (its ECO stage stopped once
on commit b242eed, see section 3). It differs from run 43 in three changes,
each from run 43's sign-off.

* Synthesis keeps the echo lanes' step registers one per lane
  (``H2R_SYNTH_KEEP_REGISTERS``): Yosys's ``opt_merge`` had folded the two
  equal registers into one, whose lane 0 loads lay across the lane column
  (run 43's setup miss, -0.094 ns). The netlist now holds 22 bits of
  ``step_held`` in each lane.
* The ECO's clock leaf split leaves registers on port paths on their leaf
  and moves only the other loads behind the new buffers (run 43's port
  skew, 0.532 ns, came from a chain-end register behind such a buffer).
  The registers are read off the timed paths from the data inputs and to
  the outputs: 118 in the span.
* An SRAM output whose extracted net reads more than 85% of the SRAMs'
  64 fF gets a buffer at its pin (run 43: ``A_DOUT[27]`` at 79.7 fF).

1. Span layout
==============

Synthesis gave 35,252 cells and the plan a span of 882.72 by 2,324.70 um
(die 2,052,085 um2, run 43: 2,055,400). Global route ended without
overflow at a repair slack of -0.573 ns (TNS -5.69 ns) on
``u_timing_rec.accumulator[24]``, the timing loop's interpolator sum, whose
adder Yosys maps as a ``$macc`` without a source line, so that it cannot be
kept from the generic ABC pass. Detailed routing took 65 minutes: its first
pass spent 20 of its 23 iterations on two Metal2 spacing markers, and three
antenna rounds followed (27, 2 and 1 nets).

The following table gives the ECO's own extraction at the slow corner
(wire capacitance scaled by 1.12).

================= ========== ========= ========= ====== ===========
Database          Setup (ns) TNS (ns)  Hold (ns) Slew   Cap. pins
================= ========== ========= ========= ====== ===========
Routed            -0.933     -5.55     -0.077    15     18
ECO round 1       -0.421     -2.06     -0.070    0      2
ECO round 2       -0.452     -2.10     +0.038    0      0
================= ========== ========= ========= ====== ===========

Round 1 buffered three SRAM outputs at their pins under the new rule and
one more (``u_rcbuf`` ``B_DOUT[3]``) through the capacitance check, and
split ten clock leaves; no leaf held a port register. Round 2 read setup
31 ps worse than its input, so the guard of ``eco.sh`` kept round 1 and ran
no third round, although round 2 had closed the hold miss and both
capacitance pins. The pre-route estimate read +0.203 ns after both rounds,
0.6 ns better than the routed result.

The worst path after both rounds is lane 1's own update:
``g_lane[1].u_lane.step_held[1]`` through the kept adder (5.1 ns of logic),
the clamp's select through three fanout buffers, and an ``o21ai_1`` to
``tap_b_wdata[2]``. Two items make it miss.

* The capture clock arrives 0.234 ns before the launch clock.
* The ``o21ai_1`` drives two ``sg13g2_buf_16`` in series, one from each
  round's slow-net rule, through 45 fF at 0.678 ns of slew: each round saw
  the slow input of the buffer that the round before it had added.

.. code-block:: text

   1    0.045    0.678    0.387   10.736 v _46336_/Y (sg13g2_o21ai_1)
   1    0.021    0.059    0.329   11.064 v h2r_slow_2_38331/X (sg13g2_buf_16)
   1    0.028    0.034    0.129   11.194 v h2r_slow_1_178189/X (sg13g2_buf_16)
                                    -0.452   slack (VIOLATED)

2. Span sign-off
================

``signoff run signoff/h2r_span.toml -j 6`` on run 44 took 38 minutes and
ended ``SIGNOFF FAIL``: 25 checks passed (DRC, LVS, rtl, equiv, gatesim 14
of 14, mutants, coverage, bench, crossings, routing, antenna, IR, power,
macros, grid), slack, clocks and record failed, and electrical stayed
open. The following table gives the misses against run 43.

=============== ============================== ==============================
Item            Run 43                         Run 44
=============== ============================== ==============================
Setup           -0.094 ns, 6 endpoints          -0.421 ns, 13 endpoints
Hold            met                             -0.070 ns (fast), 2 endpoints
Capacitance     ``A_DOUT[27]`` at 79.7 fF       two cell pins at 308.6 and
                                                302.5 fF (limit 300)
Clock pin slew  met                             190.1 ps at typical, 2 pins
Port skew       0.532 ns                        met
Record          exceptions 6 against 7          setup figure worse than
                                                recorded
=============== ============================== ==============================

The port skew and the SRAM output are closed, and the lane column is no
longer crossed. The hold and capacitance misses are those that round 2
closed. The clock slew is at ``u_echo_ctrl.hist_x[6]``, left on
``h2r_leaf_7_0``, a first-round leaf buffer whose half of its leaf held a
register 409 um away (238 fF on the net): the split by halves along the
wider side does not isolate a far register, and round 2's split of that net
was not taken.

Span run 44 is not better than run 43. Its netlist and layout are the
span of record only because run 43's build folder was lost with the old
machine.

3. Top
======

The top took run 44's span views. Its first ECO stopped in the second
round's hold session with ``GRT-0116`` (global routing finished with
congestion) on the 22 nets that the round had changed. The incremental
global route at the top now goes on past overflow and leaves it to the
detailed router (``H2R_ECO_ALLOW_CONGESTION``, top only); the stage then
passed.

The following table gives the top's ECO at its own extraction. The main
session loads both corners, so its hold figure is not the fast corner's;
each hold session loads one corner.

===================== ========== ============== ========== ===========
Database              Setup (ns) Hold, one      Slew       Cap. pins
                                 corner (ns)
===================== ========== ============== ========== ===========
Routed                -0.097     -1.705 (fast)  17         15
ECO round 1           +0.582     -0.069 (fast,  17         15
                                 round 2 input)
ECO round 2           +0.580     +0.082 before  17         15
                                 routing
===================== ========== ============== ========== ===========

The slew and capacitance counts of the ECO are the pads' own Liberty
limits, which sign-off replaces by the board loads of
``[[timing.macro_pin]]``; the top's electrical check passes.

4. Top sign-off
===============

``signoff run signoff/h2r_top.toml -j 8`` on run 44 took 32 minutes and
ended ``SIGNOFF FAIL``: 29 checks passed, record failed and levels stayed
open. The testbench was that of commit 420929e, with the two checks that
catch mutants 11 and 22.

=========== ======== ===================================================
Check       Verdict  Figure
=========== ======== ===================================================
slack       pass     setup +0.542 ns, hold +0.082 ns, every mode and corner
clocks      pass     33 of 33 items (run 41's converter leaves hold)
electrical  pass     28 of 28 items
drc         pass     3 of 3 items, density included (1,904 s)
lvs         pass     24 of 24 items
mutants     pass     26 of 30 (86.7%), control 18 of 20
gatesim     pass     24 of 24 items
goals       pass     die area 8,267,508 um2 against 8.27e6
levels      open     the span's run is FAIL
record      fail     against run 39's figures: cell area 59,431 against
                     66,590 um2, setup +0.542 against -0.019 ns, 1,182
                     excepted endpoints against 1,172, and power 82.0
                     against 5.2 mW, since each span now counts with its
                     own run's 38.33 mW
=========== ======== ===================================================

The top's own items are all met for the first time on one build with its
span: the mutant bar, run 39's setup miss and run 41's items. The top's
figures were recorded again (``signoff run --record`` on its design,
bench, size, placement, routing, power, slack and exception checks), so
that the record check compares later runs with run 44.

The routed chip of run 44 is shown below, drawn from its final GDS by
``make routed-pictures``: both spans with their SRAMs in yellow, the
centre channel, the AFE strips and the pad ring, north up.

.. image:: h2r_top_routed.png
