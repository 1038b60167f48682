==============================================
Run 10: rows cut beside the SRAMs' strip
==============================================

Global route of run 09 showed what the denser span grid costs. Each
crossing of a TopMetal1 stripe with a cell rail gets a via stack from
Metal1 to TopMetal1, 4 um wide, which blocks Metal2 to Metal5 there. At
25.2 um a net, the stacks took a fifth of the vertical tracks, and the
first routing pass overflowed more than twice as much as in run 08. Its
repair and incremental route had not ended after 40 minutes and were
stopped.

Run 10 tried to give the vertical tracks back where they are scarcest: the
rows (and with them the rails and their via stacks) were cut 120 um east of
each SRAM, so that the inner strip beside the SRAMs had no rails at all. It
ran in a separate work area, on the RTL of runs 07 to 09.

1. Results
==========

The following table compares the three grids. Timing is at the slow corner
with placement parasitics, after the tree with propagated clocks.

============================ ============= ============== =============
Figure                       Run 08        Run 09         Run 10
============================ ============= ============== =============
TopMetal1 stripes (um)       4.0 at 50.4   4.0 at 25.2    4.0 at 25.2
Rows beside the SRAMs' strip kept          kept           cut
Metal2 tracks after derating 221,272       180,261        186,459
Metal4 tracks after derating 222,583       181,572        187,770
Overflow, first pass         486           1,079          1,478
Placed WNS / TNS (ns)        -0.09 / -0.58 -0.91 / -16.53 -0.07 / -0.44
Clock tree WNS / TNS (ns)    -0.03 / -0.04 -0.12 / -0.89  -0.94 / -1.09
Worst static drop (estimate) 1.33%         0.44%          not read
============================ ============= ============== =============

Cutting the rows gave back only 6,000 vertical tracks, while the cells that
had sat in the strip's ends moved into the channels, and the first pass
overflowed more. After the tree the worst path was
``u_span_ctrl.mu[4]`` to ``u_ffe.ffe_push_data[0]`` through 9 gates and 53
buffers (-0.94 ns), a register and its load far apart in the column.

2. Decision
===========

The row cut was taken out again, so the flow stays at run 09's grid, which
meets the drop estimate and overflows the first routing pass. A grid that
meets both needs fewer via stacks for the same drop, for example stacks
only at every other stripe crossing with Metal5 straps to spread the
current, and was not tried within this work.

3. Not run
==========

The incremental route of runs 09 and 10 did not finish, so neither has an
overflow after repair, and no detailed route was run.
