=================================================
Runs 25 to 27: the span routed, and the ECO round
=================================================

Run 25: no overflow, rebuffer chains again
==========================================

With the cells beside ``u_rcbuf`` left in place (run 24), global route had
no overflow::

    Total          1078238        339994           31.53%             0 /  0 /  0

The repair after global route started at -2.571 ns on
``g_lane[0].u_lane.tap_b_wdata[7]`` and stopped at -1.361 ns. Its path
(``5_global_route.rpt``) again held a chain of 31 ``rebuffer`` cells
(``rebuffer7493`` to ``rebuffer7523``, about 4 ns), made by the setup
repair after the tree and after global route this time, not at placement.
Detailed route ended with 0 violations. Extracted, the routed span read
-2.700 ns setup and 331 rebuffer cells stood in chains of three or more.

The first ECO round stopped in ``remove_buffers``::

    eco: 331 rebuffer cells in chains of three or more removed
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

and, on the top of the same day, the router rejected wires after an
extraction in the same session (``DRT-1010 Unsupported non-orthogonal
wire``). The ECO round now extracts in a session of its own and removes the
chains before ``global_route -start_incremental``. On a copy of run 25's
routed database it then reached -0.511 ns before routing again, with and
without the buffer move, on the transmitter's 24x6 partial product. Run 25
was not carried further.

Run 26: repair without the buffer move
======================================

The repairs after the tree and after global route ran without the buffer
move (``unbuffer,sizeup,swap,clone,split``, ``H2R_SETUP_SEQUENCE`` in
``flow/flow.mk``). After the tree the repair ended at -0.098 ns setup and
+0.100 ns hold; global route had no overflow and its repair ended at
-0.495 ns (120 endpoints), with no rebuffer chain in the routed database.
Detailed route ended with 0 violations and no antenna violation.

The ECO round's own figures (typical extraction, then the corners as
sign-off scales them, see below)::

    eco: routed: setup -0.350 ns (TNS -1.28), hold -0.015 ns, slew 0, capacitance 4
    eco: repaired, before routing: setup 0.107 ns (TNS 0.00), hold 0.100 ns, slew 0, capacitance 1
    eco: 97 cells added, 263 nets to route again
    eco: after the ECO: setup -0.178 ns (TNS -0.69), hold 0.098 ns, slew 9, capacitance 6

Sign-off's timing of that result (``signoff run --only
slack,clocks,electrical``) was worse than the flow's: setup -0.711 ns
(``u_span_ctrl.symbol_cycle_echo[4]`` to ``u_echo_ctrl.lane_step[10]``,
29 endpoints), recovery -0.077 ns (``rst_n`` to ``u_ffe.line[270]``), and
20 pins over the slew limit and 13 over the capacitance limit. The same
database read with sign-off's SPEF and the flow's constraints in OpenSTA
gave -0.71 ns, and with the flow's SPEF -0.18 ns: sign-off's SPEF has
``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast one,
against ``1 PF`` from the flow. The ECO round now reads one SPEF per corner
with the same scale (``flow/scripts/eco_extract.tcl``); its first figure
on run 26's routed database became -0.941 ns.

Run 27: four-digit multiplier, stopped at global route
======================================================

Run 27 built the span in a separate work area with stage 1 of
``multiply_24x12`` in four 24x3 digits. Placement moved: the repair after
the tree ended at -0.261 ns on ``u_tx_encoder.feedback_sum[33]``, and
global route left 123 overflow, all in gcells of no capacity over
``u_hist`` and ``u_tap[1]``, on three nets of the ``clk_echo`` tree::

    Metal2          214980        105155           48.91%             0 /  1 / 114
    Total          1088599        350656           32.21%             3 /  2 / 123

The global route after its repair then stopped with ``GRT-0232 Routing
congestion too high``. The RTL went back to the two-digit multiplier of run
26, which is carried to sign-off.
