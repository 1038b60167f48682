===================================================
Run 40: the span with its carry trees kept
===================================================

Run 40 builds the span from synthesis on, in a build folder of its own, on
the frozen RTL of run 38. Four changes of the flow went into it.

* Synthesis runs without Yosys's generic ABC pass (``SYNTH_ARGS =
  -noabc``) and with Yosys's own Brent-Kung carry tree.
* The functional constraints no longer hold ``bist_mode`` at 0, so that its
  paths are timed and the span's views carry its arcs.
* Decap cells fill the free rows before detailed routing, as at the top.
* The ECO splits or buffers the drivers of nets that its extraction shows
  over the capacitance or slew limit, or slow on a failing path.

1. Adders
=========

Run 38 missed setup by 0.202 ns in the precoder's accumulator, a 34-bit
addition that the report showed as a chain of 45 gates (7.7 ns at the slow
corner)::

    u_tx_encoder.u_multiply.product[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
    _43484_/X (sg13g2_xor2_1)
    ... 20 pairs of sg13g2_nand2 and sg13g2_nand3 ...
    u_tx_encoder.feedback_sum[33]$_DFFE_PP_/D        -0.2024   slack (VIOLATED)

The flow maps ``$lcu`` cells to a Kogge-Stone tree, so the chain had to come
from later. Synthesizing ``tx_encoder`` alone and timing it unloaded at the
slow corner settled it: Yosys's ``synth`` runs a generic ``abc -fast`` pass
before the flow's own mapping, and that pass rebuilds the tree as a ripple
chain. Setting a delay target on the mapping ABC changed nothing (the area
script has no place for one; five targets gave the same netlist). The
following table gives the whole span, synthesized in scratch folders and
timed unloaded at the slow corner with ideal clocks.

======================================= ============= ================ ==============
Synthesis                               Area (um2)    feedback_sum     Worst slack
======================================= ============= ================ ==============
Run 38 (generic ABC, Kogge-Stone)       1,039,527     6.65 ns          +1.37 ns
ABC speed script                        1,076,726     7.28 ns          -0.21 ns
-noabc, Kogge-Stone                     1,089,311     3.59 ns          +1.87 ns
-noabc, Sklansky                        1,059,017     3.94 ns          not read
-noabc, Han-Carlson                     1,056,461     3.81 ns          not read
-noabc, Brent-Kung (run 40)             1,038,985     4.09 ns          +1.87 ns
======================================= ============= ================ ==============

The Brent-Kung tree keeps the area of run 38 and the flat utilization of
the outline; the worst unloaded path is then an SRAM read
(``u_eq.a_rdata[0]``).

2. First ECO, stopped
=====================

The first ECO of this run was stopped twice. Its first try ended in the
finishing commands of round 2::

    Error: eco.tcl, 514 invalid command name "filler_placemeler_placement"

The ECO script had been edited while round 2's session was reading it, and
the tool reads its script as it goes. The stage was started again from the
router's database; nothing of the first try was kept. Its second try showed
that the halfway buffers of the capacitance split, on a net of the worst
path, were legalised away from the wire: after round 1 the path from
``g_lane[1].u_lane.step_held[0]`` to ``g_lane[0].u_lane.tap_b_wdata[8]``
still had ``_54202_`` (``sg13g2_nor2_2``) driving 330 fF at 2.16 ns of
slew, 1.69 ns of delay, and setup read -1.603 ns. That try was stopped, and
slow nets on failing paths now get an ``sg13g2_buf_16`` beside the driver.

3. Results
==========

The second ECO ran three rounds with the new buffering. The following
table follows the span from the clock tree to sign-off; the routed rows
are the ECO's own extraction at the slow corner.

============================= ============ ============ ======== ============
Stage                         Setup (ns)   TNS (ns)     Hold     Cap. pins
============================= ============ ============ ======== ============
Global route, repaired        -0.324       -4.0         +0.10    not read
Routed                        -1.453       -37.20       -0.024   19
ECO round 1, routed           -0.578       -4.01        -0.207   9
ECO round 2, routed           -0.345       -12.43       +0.079   2
ECO round 3, routed           -0.667       -245.87      +0.100   1
Sign-off                      -0.387       not read     met      1 (slow)
============================= ============ ============ ======== ============

Global route had no overflow, and 31,927 decap cells went into the free
rows. The precoder's accumulator is closed: no ``feedback_sum`` endpoint
misses. The worst setup path now runs from ``g_lane[1].u_lane.step_held[0]``
into lane 0's ``tap_b_wdata``, one register that synthesis shares between
the two lanes. Round 3 made the reset tree slower, and sign-off reads
recovery at -0.746 ns at 1,052 endpoints (``rst_n`` to ``u_ffe.line``).

Sign-off (``signoff run signoff/h2r_span.toml --record``) ended SIGNOFF
FAIL::

    SIGNOFF FAIL h2r_span (not signed off): 24 passed; failed: rtl, slack,
    clocks; open: electrical

* ``rtl``: 2,494 registers and 296 SRAM inputs unmatched, and
  ``u_timing_rec.state``, ``u_ffe.select1[0]`` and five address inputs of
  ``u_eq`` differ from the RTL; nine registers of the rate converter's
  accumulator and the Viterbi branch metrics stay undecided. The
  equivalence of the final netlist with the synthesized one passes, so the
  difference comes from synthesis without the generic ABC pass. Run 38's
  netlist was proved equal to the RTL at every register.
* ``slack``: setup -0.387 ns at 6 endpoints, recovery -0.746 ns.
* ``clocks``: port skew 0.633 ns against 0.5 at ``u_echo_ctrl.host_count[2]``.
* ``electrical``: one pin over 300 fF (``wire8351``, 312 fF), against ten in
  run 38.

DRC, LVS, equivalence, IR drop, power, routing, antennas, coverage, gate
simulation (28 of 28) and the mutant bars (26 of 30, 15 of 20) pass.

4. Outcome
==========

Run 40 is not the span of record, and its ``--record`` figures were not
kept. The synthesis without the generic ABC pass is taken out of the flow
again, since a netlist that the proof against the RTL rejects cannot be
signed off, however the bench ran on it; why the proof fails was not found.
The other changes stay: ``bist_mode`` timed in ``func``, the decap cells,
and the ECO's splits, whose third round must still be kept from slowing
the reset tree. Top run 41 was built on run 40's views, to judge the top's
own changes.
