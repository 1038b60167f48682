==============================================
Run 15: where global route of the span fails
==============================================

This run took the placed span of run 12 (run 09's grid, TopMetal1 stripes
of 4.0 um at 25.2 um) through the clock tree and the first pass of global
route, in a separate work area, to find where the overflow lies and what
the grid costs. The repair after the first pass was stopped.

1. Overflow
===========

The first pass ended as follows::

    Metal2          181687         95976           52.82%             0 /  2 / 860
    Metal4          182604         47271           25.89%             0 /  2 / 688
    Total           933440        298355           31.96%             2 /  4 / 1561

Sorting the gcells of the congestion report by place gives the following
table. A gcell is counted beside an SRAM when it lies in the inner strip or
the outer halo within the SRAM's height.

================================== ======== ========== ==========
Place                              Capacity Overflow   Share
================================== ======== ========== ==========
Over an SRAM, vertical             0        1,283      82%
Over an SRAM, other                0 to 4   27         2%
Beside an SRAM, vertical           above 0  158        10%
Channels                           above 0  93         6%
================================== ======== ========== ==========

The router filled the tracks beside the SRAMs first and then ran 58 nets
straight across them, where Metal2 and Metal4 have no capacity. The nets
are of every kind: ``eq_b_addr``, ``host_tap_rdata``, the lane's
``host_wdata`` and ``step``, BIST address and data, and clock leaf nets
whose sinks lie on both sides of an SRAM.

2. Demand and capacity
======================

Counting the nets whose pins lie on both sides of a horizontal cut through
the middle of each SRAM gives the demand. The placed database has 313 nets
across ``u_eq`` and 248 across ``u_hist`` and ``u_tap[1]``. The following
table gives the nets of the ``u_eq`` cut by the places of their pins.

====================================== ====
Pins in                                Nets
====================================== ====
ctrl channel and eq channel            223
ctrl channel and ``u_eq`` (top edge)   55
ctrl channel and lane channel          45
====================================== ====

Beside ``u_eq`` there are 117 um of inner strip and the 20 um outer halo.
At a gcell of 7.2 um (15 tracks of 0.48 um on Metal2 and on Metal4) and a
capacity adjustment of 0.3, the halo gives about 58 vertical tracks and the
strip about 340 without the grid. The strip's rows, which hold no cells
because of the soft blockage, still carry rails, and every VDD and VSS
stripe (one every 12.6 um) has a via stack from Metal1 to TopMetal1 on each
rail. A stack is 4 um wide and blocks about 9 of the 26 tracks in its 12.6
um on Metal2 to Metal5. That leaves about 236 tracks in the strip, and
about 294 in all against 313 nets. Beside ``u_hist`` and ``u_tap[1]`` the
strip is 3 um wider, and it is about 300 tracks against 248 nets.

3. Drop
=======

The estimate of the earlier runs (``analyze_power_grid`` fed on the
TopMetal1 stripes, slow corner, input activity 0.2, on the clock tree
database) gave a worst drop of 3.52 mV on VDD, 0.33% of 1.08 V and 0.29% of
1.2 V. The drop is local. Half of the rail nodes are within 0.01 mV and
99.9% within 1.5 mV. The worst nodes are a few cells in the ctrl channel
whose estimated power is high (``_52662_`` and its neighbours), 8 and 17 um
from the two nearest VDD stacks. In the kit's technology LEF each via level
has 20 ohms a cut, so a stack of ten cuts a level has about 9 ohms, the
same as 30 um of Metal1 rail. The stacks next to a cell therefore set the
drop, and the mesh above them hardly does.

The grid was built again on the same database with the stripes at 50.4 um,
which halves the stacks. The following table compares the two.

============================== =========== ===========
Figure                         25.2 um     50.4 um
============================== =========== ===========
Stacks in the channels         every 12.6  every 25.2
Worst drop on VDD              3.52 mV     6.12 mV
Share of 1.08 V                0.33%       0.57%
Share of 1.2 V                 0.29%       0.51%
============================== =========== ===========

The power read 66.3 mW in the first session and 85.6 mW in the two with
the rebuilt grid, while the drop on the unchanged grid stayed 3.52 mV, so
the figure is not one that the drop follows. The 50.4 um grid meets the
span's share of 0.6% by only 0.03 points, and run 11 showed that such a
margin depends on where the hot cells land. Fewer stacks in the channels
were therefore not taken. Metal5 straps or a Metal5 and TopMetal1 mesh were
not tried either, because the current of a cell must still pass the stacks
below Metal5 next to it.

4. Timing
=========

The repair after the tree ended at ``-0.378`` ns on
``g_lane[1].u_lane.u_multiply`` and hold at 0.050 ns with 199 hold
buffers. These are the repair's own figures, not those of
``report_paths.tcl``.

5. Decision
===========

The overflow comes from too few vertical tracks beside the SRAMs for the
nets that cross them, and a third of the strip's tracks are taken by
stacks on rails that serve no cell. Run 16 removes those rows, and run 17 tries to cut the
crossings.
