=========================================
Run 12: span with the three paths cut
=========================================

This run took the span from synthesis through placement and setup repair
on the current RTL, with run 09's grid (TopMetal1 stripes of 4.0 um at
25.2 um) and ``NUM_CORES=4``. Against runs 07 to 11 the RTL differs in the
three cuts of the worst placed paths: ``span_ctrl`` keeps a second symbol
count for ``rate_conv`` and a copy of MU_FFE for the FFE, and each echo lane
registers its last-tap flag a stage earlier. Detailed routing was not run.

1. Cell counts
==============

The smaller ``rate_conv``, ``timing_rec``, ``ffe`` and ``viterbi`` and the
descrambler were already in the netlist of runs 07 to 11. The run 11
netlist has the same registers in those five units as this one (390, 408,
929, 763 and 23 flops), and the totals differ by 44 cells, so the shrink
shows only against run 06 (41,317 cells). The following table gives the
counts. Cells are standard cells without the five SRAMs.

============================== ============ ============ ============
Figure                         Run 07       Run 12       Run 12
                               synthesized  synthesized  placed
============================== ============ ============ ============
Cells                          34,160       34,204       33,978
Buffers                                     6,904        3,392
Flops                          4,801        4,811        4,811 (scan)
Register-level clock gates     147          147          147
Hold delay cells                                         215
Cell area (um2)                             512,207      568,648
Cell area without buffers      444,532      446,019
============================== ============ ============ ============

The extra flops are the second symbol count in ``span_ctrl`` (8 flops,
named ``symbol_cycle_front``) and one ``last_5`` in each lane. The copy of
MU_FFE did not survive synthesis. ``span_ctrl`` still has 12 flops for
``mu``, now named ``mu[3:0]``, ``mu_ffe[2:0]`` and ``mu[11:7]``, because
Yosys merged ``mu_ffe_q`` with ``mu[7:4]`` (same data, enable and reset
value) despite the ``keep`` on its wire. The FFE and the MU read-back are
therefore still fed by one register.

2. Column
=========

``span_plan.py`` derived the column again from the synthesized area. The
following table gives the budget and the column against run 07.

===================================== ============== ==============
Figure                                Run 07         Run 12
===================================== ============== ==============
Synthesized area, no ABC buffers      444,532 um2    446,019 um2
Scan flops                            69,688 um2     69,833 um2
SRAM hold buffers                     8,353 um2      8,353 um2
Budget, x 1.18                        616,635 um2    618,562 um2
Die width (um)                        852.48         852.48
Die height (um)                       2,177.28       2,188.62
ctrl channel (um)                     869.40         873.18
eq channel (um)                       279.72         283.50
lane channel (um)                     192.78         196.56
Global placement density              0.64           0.64
Core utilization, SRAMs in            58.2%          58.0%
===================================== ============== ==============

The column is one row in each channel (11.34 um) taller, because the span
did not shrink. With this column ``top_plan.py`` gives a square core of
2,348.64 um and a die of 3,029 um (run 13).

3. Timing
=========

Setup repair after detailed placement ended with::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -1.96
    wns max -0.42

which meets the placement target of -0.43 ns, by 0.01 ns. Two of the three
cut paths are gone from the misses: no failing path starts at ``addr_5``
(run 09's worst, -0.91 ns), and ``symbol_cycle_front`` reaches
``u_rate_conv.write_addr`` with 0.07 ns to spare (47 gates, 8 buffers).
MU_FFE into ``u_ffe`` is at -0.03 ns, on the merged register.

``path_triage.py`` on the 2,000 worst paths of each group found 41
failing endpoints. The following table gives them by start and end unit.

=============================== ========= ======== ====== =============================
Start unit to end unit          Endpoints Worst    TNS    Worst path, gates and buffers
=============================== ========= ======== ====== =============================
``g_lane[*]`` to ``g_lane[*]``  3         -0.42    -0.51  ``u_tap.a_rdata[2]`` to
                                                          ``u_multiply.partial_low[27]``,
                                                          40 and 4
``u_echo_ctrl`` to ``g_lane``   5         -0.36    -0.60  ``hist_x[11]`` to lane 0
                                                          ``tap_b_wdata[17]``, 33 and 24
``u_viterbi`` to ``u_viterbi``  24        -0.06    -0.72  ``step[0]`` to ``metric``,
                                                          26 and 10
``u_span_ctrl`` to ``u_ffe``    5         -0.03    -0.11  ``mu_ffe[1]`` to
                                                          ``ffe_push_data``, 41 and 8
``u_timing_rec``                3         -0.02    -0.06  ``step[4]`` to ``accumulator``
``u_echo_ctrl`` to tx_encoder   1         -0.03    -0.03  ``hist_x[7]`` to
                                                          ``u_multiply.partial_high``
=============================== ========= ======== ====== =============================

What remains is in the echo canceller. The worst path is the lane 1
multiplier, whose last gate (``sg13g2_xnor2_1``, in the lane channel)
drives ``partial_low[27]`` 385 um away in the eq channel. That gate and its
wire take 0.91 ns. The second group is
``u_echo_ctrl.hist_x`` across ``u_hist`` and ``u_tap[1]`` into lane 0,
through 24 buffers. The Viterbi and timing recovery misses are logic depth
and within 0.06 ns. Since the target is met, the grid's via stacks were not
separated from the rest here. Run 09 put their cost at a fifth of the
vertical tracks.

4. Structure
============

The placed database has these ports without a load or with a tie cell as
their driver: ``dac_word[3:0]`` (``sg13g2_tielo``), ``reg_wdata[31:24]``
and ``scan_mode``. Each has an ``[[allow]]`` entry in
``signoff/h2r_span.toml``. After synthesis ``scan_in`` is also unread and
``scan_out`` tied low, but both are stitched by then. The structure check
itself was not run, since it reads ``6_final.odb``.

5. Not run
==========

Clock tree synthesis, global and detailed routing and the drop estimate
were not run on this netlist. ``check_floorplan.py`` passed on the placed
database (4,811 of 4,811 flops in one chain).

The placed span is shown below (SRAMs in yellow, north up, the grid and
Metal4 and up hidden).

.. image:: h2r_span_placed.png
