=================================================
Run 33: the span's ECO in rounds, on run 26's route
=================================================

Run 26's single ECO round left the span at -0.520 ns setup, -0.163 ns
recovery, 23 clock pins over 150 ps of slew, 16 pins over the slew limit,
9 over the capacitance limit and 9 nets over the antenna ratio. Run 33
keeps run 26's placement, tree and route and repeats the ECO round
(``flow/scripts/eco.tcl``) three times, each round on the wires that the
one before it routed (``SPAN_ECO_ROUNDS``).

1. Changes
==========

The round gained five steps ahead of its repair:

* Every buffer of ``rst_n``'s fan-out tree is given at least
  ``sg13g2_buf_4``. Single-drive stages took 0.4 to 0.6 ns each across the
  column, and the recovery path ran through seven of them.
* ``bist_mode``, held constant in every flow mode, gets the input buffer
  that ``buffer_ports`` skips.
* A clock leaf with a pin over 0.17 ns of slew at the slow corner is split
  in two along the wider side of its loads, each half behind a buffer at
  its centre (``clknet_4_5__leaf_clk_echo_regs`` reached registers on both
  sides of ``u_hist``).
* After the detailed route, antennas are repaired and the changed nets
  routed again, as the flow's own routing stage does.
* A net of more than eight loads is split behind two buffers where the
  level asks for it (the top only).

2. Results
==========

The following table gives the figures of the ECO's own extraction, with
sign-off's capacitance scale, after each round.

======== ============== ============= ========= ======== ========== ===============
Round    Setup (ns)     TNS (ns)      Hold (ns) Slew     Capacitance Cells added,
                                                                     nets rerouted
======== ============== ============= ========= ======== ========== ===============
routed   -0.941         -6.91         -0.017    12       16         none
1        -0.603         -3.03         -0.164    13       7          145, 955
2        -0.430         -1.96         +0.083    8        2          18, 151
3        -0.437         -1.83         +0.101    0        1          7, 127
======== ============== ============= ========= ======== ========== ===============

Before routing its nets, each round read 0.3 to 0.5 ns better than after
(-0.160, -0.080 and -0.109 ns): the repair gives the nets that it adds or
changes no wires. Estimating them from their global routes instead
stopped ``insert_buffer`` (``EST-0104`` on the span, a floating-point
exception on the top) or the estimate itself (``EST-0005``), and was taken
out again.

Sign-off (``signoff run signoff/h2r_span.toml``) on run 33 passes
recovery (+0.239 ns), clock slew, antennas, slew, fanout and the port
buffers. Setup misses by 0.437 ns at 13 endpoints, all in the
transmitter's 24x6 partial product (``u_tx_encoder.x_operand[8]`` to
``u_multiply.partial_high[27]``)::

    1    0.09    1.42    1.13    5.03 ^ _32962_/Y (sg13g2_o21ai_1)
    2    0.07    0.12    0.49    5.52 ^ wire4255/X (sg13g2_buf_8)
    ...  ripple carry through 20 nand2 and xnor2 stages to 11.6 ns

The ``o21ai`` has no stronger size in the kit, and the repair's buffer
move failed on that net (``RSZ-0075 makeBufferedNet failed``). One pin is
over the capacitance limit (``u_echo_ctrl.lane_x[23]`` Q, 308.7 fF against
300). The four-digit multiplier that would cut the carry (run 27) did not
route and was not tried again.
