===================================================
Run 43: the span with the lanes' update kept
===================================================

Run 43 builds the span from synthesis on (commit a0d958b), in a build
folder of its own. It differs from run 42 in two changes, both from run
42's worst paths.

* The echo lanes' sign-data update (``echo_lane.sv`` line 187) and its
  clamp (lines 191 and 193) skip the generic ABC pass, as the precoder's
  accumulator does since run 42. Unloaded at the slow corner the update
  path takes 5.44 ns against 6.22 ns, for 2,032 um2 (0.2%) more area.
* Every buffer that an ECO round adds gets at least ``sg13g2_buf_4``.

Sign-off's ``equiv`` and ``rtl`` checks passed on the netlist after the
clock tree (``rtl`` in 133 s).

1. Layout
=========

Global route left no overflow, at a repair slack of -0.23 ns (TNS -1.15
ns), on ``g_lane[1].u_lane.step_held[0]`` to
``g_lane[0].u_lane.tap_b_wdata[7]``. Detailed routing took 65.8 minutes
(run 42: 38.5), with one antenna repair; where the time went was not
read. The following table gives the ECO's own extraction at the slow corner, wire capacitance
scaled by 1.12.

======================== ============ ========== ======== ==========
Database                 Setup (ns)   TNS (ns)   Hold     Cap. pins
======================== ============ ========== ======== ==========
Routed                   -1.175       -7.00      -0.009   15
ECO round 1              -0.351       -4.58      -0.121   2
ECO round 2              -0.125       -0.53      +0.023   2
ECO round 3              -0.094       -0.43      +0.101   1
======================== ============ ========== ======== ==========

The accumulator and the lanes' own update paths are closed. After round 1
the worst path was ``u_echo_ctrl.estimate[3]`` to ``ec_sample[7]`` (the
echo-cancelled sample's subtraction and clamp, -0.351 ns), which round 2
closed. After rounds 2 and 3 the worst paths start at
``g_lane[1].u_lane.step_held[0]``, the step register that synthesis
merged for both lanes, and end at ``tap_b_wdata`` of lane 0, across the
span's lane column. The new buffer rule resized 9, 6 and 3 buffers in the
three rounds, and no round made setup worse.

2. Sign-off
===========

``signoff run signoff/h2r_span.toml -j 8`` on run 43 took 39 minutes and
ended ``SIGNOFF FAIL`` (25 passed, failed clocks and record, open slack
and electrical). Its slack agrees with the ECO's last extraction (-0.094
ns). The following table gives its checks.

=========== ======== ===================================================
Check       Verdict  Figure
=========== ======== ===================================================
slack       open     setup -0.094 ns, 6 of 11,592 endpoints, 0.431 ns in
                     all (``step_held[0]`` to ``tap_b_wdata[3]``); hold met
electrical  open     one pin, ``u_eq.g_512x32.u_macro/A_DOUT[27]``, 79.7 fF
                     against the SRAM's 64 fF (slow corner)
clocks      fail     port skew 0.532 ns against 0.5 (``u_echo_ctrl.hist_valid``)
lvs         pass     12 of 12 items
routing     pass     6 of 6 items
antenna     pass     1 of 1 item
equiv       pass     6 of 6 items
crossings   pass     6 of 6 items
bench       pass     10 of 10 items (43 s of runs)
coverage    pass     3 of 3 items
rtl         pass     6 of 6 items (1,811 s)
gatesim     pass     14 of 14 items
mutants     pass     2 of 2 items
drc         pass     3 of 3 items
ir, macros  pass     2 of 2 and 15 of 15 items
record      fail     exceptions 6 against 7 in ``runs/signoff.csv`` (run 38),
                     since ``bist_mode`` is no longer held by case analysis
=========== ======== ===================================================

Against run 38, setup goes from -0.202 ns at 19 endpoints (0.651 ns in
all) to -0.094 ns at 6 (0.431 ns), and the ten pins over 300 fF are
closed. The one capacitance pin is an SRAM output, which the ECO's split
does not treat, since it splits only behind cell drivers.

The port skew miss is new to the span of record. ``hist_valid`` is clocked
by ``h2r_leaf_1_08209``, a buffer that the ECO's clock leaf split added in
round 1, so its register sits one stage behind the rest of its tree (3.28
ns against the port registers' mean of 2.748 ns). Run 40 missed the same
check the same way (0.633 ns). The split must leave leaves that hold port
registers alone; that is not made. The remaining setup miss is the lane
step register that synthesis merged for both lanes, whose lane 0 loads are
across the lane column; a copy per lane is the next change.

The routed span of run 43 is shown below, drawn from its final GDS by
``make routed-pictures`` (span part): SRAMs in yellow, north up.

.. image:: h2r_span_routed.png
