=====================================================
Run 08: span with the strip blocked beside every SRAM
=====================================================

This run took the two fixes of run 07: the soft blockage of the inner strip
beside every SRAM that spans the column, and global route with
``-allow_congestion``. The span RTL gave the same 34,165 cells as run 07.

1. Results
==========

The following table gives the figures at the slow corner, with placement
parasitics. The clock tree figures are from ``report_paths.tcl`` with
propagated clocks.

================================= ============= =============
Figure                            Run 07        Run 08
================================= ============= =============
Placed cells                      33,955        33,907
Placed cell area (um2)            567,423       567,020
Placed WNS / TNS (ns)             -0.35 / -1.43 -0.09 / -0.58
Clock tree WNS / TNS (ns)         -0.64 / -2.35 -0.03 / -0.04
Worst hold after the tree (ns)    0.03          0.05
Cells after the tree              36,215        36,166
Cell area after the tree (um2)    652,690       653,716
Global route overflow, first pass 404           486
================================= ============= =============

The clock tree result is the first one within 0.05 ns of closure. The long
path from ``u_span_ctrl.symbol_cycle`` to ``u_rate_conv``, which had 40 to 54
buffers after the tree in runs 06 and 07, now meets timing (44 gates and 9
buffers, 0.00 ns). The worst paths are inside the echo lanes, from
``g_lane[1].u_lane.addr_5`` to ``tap_b_wdata`` (35 gates, -0.03 ns).

2. Global route
===============

The first pass ended with more overflow than run 07::

    Metal2          221272        100613           45.47%             0 /  1 / 162
    Metal4          222583         40869           18.36%             0 /  1 / 324
    Total          1016160        283867           27.94%             0 /  2 / 486

With ``-allow_congestion`` the stage went on to its repair, which added 120
buffers for 79 slew and 27 capacitance violations, and the incremental
route then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its last report holds 31 gcells with no vertical capacity over ``u_eq``,
all on one net (``_00912_``). That net's two pins lie 11 um apart in the eq
channel, 64 um above the SRAM, so the router's path for it is not the
net's own detour; this was not explained within this work. The repair also
reported ``reg_wdata[24]`` to ``reg_wdata[31]`` as nets with one pin: the
span RTL does not read them.

3. Static drop
==============

An estimate of the static drop on this run's clock tree database, with
``analyze_power_grid`` fed on the TopMetal1 stripes (the span's pins), at
the slow corner with an input activity of 0.2, read::

    Total power      : 5.75e-02 W
    Worstcase IR drop: 1.44e-02 V
    Percentage drop  : 1.33 %

against the span's share of 0.6%. The average drop was 0.11 mV; the worst
nodes are cell rails at the west edge of the control channel, 35 um from the
nearest VDD stripe, because VDD and VSS stripes alternate at 25.2 um and
each net has one every 50.4 um. Run 09 halves the stripe pitch.

4. Not run
==========

No database came out of global route, so no timing or overflow after its
repair was read.
