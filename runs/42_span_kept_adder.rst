===================================================
Run 42: the span with its accumulator kept
===================================================

Run 42 builds the span from synthesis on (commits d81452b and a1bf992), in
a build folder of its own, on the frozen RTL. It is the first build of the
whole committed flow since run 38: the functional constraints that time
``bist_mode``, the decap cells and the ECO splits of run 40 are in it, and
the synthesis is run 38's with one change.

1. Synthesis
============

Run 40 closed the precoder's accumulator by running synthesis without
Yosys's generic ABC pass, but sign-off's proof against the RTL then failed.
Here only the cells of the accumulator's adder (``tx_encoder.sv`` line 218,
selected by their source attribute) skip that pass, and every other cell
is mapped as in run 38. The register set is run 38's but for one merged
bit of ``g_lane[1].u_lane.u_multiply.g_split.partial_low``, which keeps its
other name. The following table gives the span synthesized and timed
unloaded at the slow corner with ideal clocks.

============================== ============ ================
Synthesis                      Area (um2)   feedback_sum[33]
============================== ============ ================
Run 38                         1,039,527    6.82 ns
Run 42, accumulator kept       1,040,961    5.39 ns
============================== ============ ================

Sign-off's ``equiv`` and ``rtl`` checks were run on this netlist after the
clock tree (``signoff run --only rtl,equiv`` on a copy of ``4_cts.odb``):
both passed, ``rtl`` in 149 s, and again on run 43's (133 s). A listed line that matches no cell stops
synthesis (seen with a line of a file that does not exist).

2. Layout
=========

Global route left no overflow, with the repair's worst slack at -0.25 ns
(``u_span_ctrl.symbol_cycle_front[4]`` to ``u_rate_conv.multiplicand[22]``).
Detailed routing took 38.5 minutes. The following table gives the ECO's own
extraction at the slow corner, wire capacitance scaled by 1.12.

======================== ============ ========== ======== ==========
Database                 Setup (ns)   TNS (ns)   Hold     Cap. pins
======================== ============ ========== ======== ==========
Routed                   -0.971       -3.42      -0.043   21
ECO round 1              -0.571       -1.29      -0.030   5
ECO round 2              -1.362       -3.21      +0.101   3
======================== ============ ========== ======== ==========

The accumulator is closed. After round 1 the worst path is the echo lane's
sign-data update, ``g_lane[1].u_lane.x_operand[11]`` to
``tap_b_wdata[3]``: 8.1 ns of data path, of which about 5 ns is the
25-bit add and subtract as a ripple of ``sg13g2_a21oi_2`` and
``sg13g2_o21ai_1`` gates, ending in ``_44131_`` (``sg13g2_a22oi_1``)
driving 70 fF at 1.03 ns of slew::

    g_lane[1].u_lane.x_operand[11]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)   3.54
    _43831_/Y (sg13g2_o21ai_1)                                       4.77
    ... 30 gates of the carry chain ...
    _44131_/Y (sg13g2_a22oi_1)                                      11.25
    g_lane[1].u_lane.tap_b_wdata[3]$_DFFE_PP_/D                     11.64
                                                 -0.57   slack (VIOLATED)

Round 2 estimated +0.061 ns before its route and read -1.362 ns after it:
its repair had put four ``sg13g2_buf_1`` in series on the fan-out of
``u_span_ctrl.mu[1]``, sized to the placement estimate, which routed at up
to 1.19 ns of slew (``fanout8461``, 1.13 ns of delay). The ECO's new rule
kept round 1 and ran no third round::

    eco.sh: round 2 (all) left setup at -1.362 ns against -0.571 ns before it: its input is kept

The new reset-tree rule resized three buffers after round 1's repairs, and
recovery stayed at +1.36 ns or more in both rounds (run 40: -0.746 ns).

3. Next
=======

Run 43 keeps the lanes' add and subtract and their clamp as well
(``echo_lane.sv`` lines 187, 191 and 193: unloaded 6.22 to 5.44 ns at the
slow corner, area +0.2%), and every buffer that an ECO round adds gets at
least ``sg13g2_buf_4``. Sign-off was not run on run 42, and its views were
not used.
