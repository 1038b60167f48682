====================================
Run 11: span grid at 37.8 um
====================================

Run 09's grid met the drop estimate but placed 0.5 ns worse than the
placement target, and run 08's met the target but not the drop. This run
tried the stripe pitch in between, in a separate work area, on the RTL of
runs 07 to 10, through the clock tree.

1. Results
==========

The following table sets the three pitches side by side. Timing is at the
slow corner with placement parasitics, after the tree with propagated
clocks; the drop is the estimate of ``analyze_power_grid`` fed on the
TopMetal1 stripes with an input activity of 0.2.

============================== ============= ============= ==============
Figure                         Run 08        Run 11        Run 09
============================== ============= ============= ==============
TopMetal1 stripes (um)         4.0 at 50.4   4.0 at 37.8   4.0 at 25.2
Placed WNS / TNS (ns)          -0.09 / -0.58 -0.23 / -2.67 -0.91 / -16.53
Clock tree WNS / TNS (ns)      -0.03 / -0.04 -0.11 / -0.68 -0.12 / -0.89
Worst hold after the tree (ns) 0.05          0.05          0.05
Estimated power (mW)           57.5          62.5          62.8
Worst static drop (estimate)   1.33%         1.35%         0.44%
Overflow, first pass           486           not run       1,079
============================== ============= ============= ==============

The drop did not fall between the other two: at 37.8 um it is that of
50.4 um. It is set by a few nodes rather than by the stripe pitch alone,
and where they sit was not worked out. After the tree all three grids are
within 0.12 ns of closure, so the difference in placed WNS is mostly the
variation between placements, led in run 09 by one net,
``g_lane[0].u_lane.addr_5[6]``, whose fanout repair placed 40 buffers.

2. Decision
===========

The flow keeps run 09's grid at 25.2 um, which is the only one that meets
the drop estimate. Its placed WNS (-0.91 ns) misses the placement target of
-0.43 ns, its clock tree result (-0.12 ns) does not, and the duplication of
``addr_5`` in the echo lane is on the RTL owners' list.

3. Not run
==========

Global route was not run on this grid.
