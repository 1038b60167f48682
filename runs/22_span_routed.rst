=======================================
Runs 22 and 23: the span routed to GDS
=======================================

Run 22 placed the span with the wider strip and eq channel and the echo
estimate beside the lanes; after the tree the repair ended at +0.002 ns,
but global route stalled at about 1,400 overflow over ``u_eq``: 80 tie
nets crossed it, because tie cells added after synthesis stayed where
global placement had put their flops. Run 23 moved every tie cell to its
load (3,609 cells) and global route had no overflow on any layer::

    Total          1076018        356168           33.10%             0 /  0 /  0

Repair after global route ended at -0.12 ns and -0.46 ns after antenna
repair (global-route parasitics). Detailed route took 43 minutes on 8
threads and ended with 0 violations and one antenna violation left; the
finishing stage wrote 6_final (GDS, SPEF by RCX) and the span's views, one
corner per session.

Note that run 23's repair after the tree ran with ideal clocks, because the
hook read the SDC again without propagating the clocks; the repair after
global route did propagate them. The hook is fixed (commit b0d69e6), so a
rebuild differs from run 23 from the clock tree on.

The following table gives sign-off's timing of run 23 (extracted, 5% OCV,
one corner per session).

==================================== =============================================
Item                                 Result
==================================== =============================================
setup, func and bist, slow           -1.67 ns, 99 of 11,571 endpoints
                                     (``bist_expect`` to the northern wrappers'
                                     compare, the lane multipliers' buf_1 fanout
                                     trees, ``symbol_cycle_echo`` to echo_ctrl)
hold, func and bist, fast            -0.025 ns, 8 endpoints
hold, shift                          -0.067 ns at ``xs_ok_in``, 54 endpoints
electrical                           slew, capacitance and fanout over on the
                                     crossing nets and on two clock buffers of
                                     fanout 16
clocks                               clock pin slew 199.5 ps at typical (26 pins)
==================================== =============================================

The next run would compare the BIST data in each wrapper from locally
registered control bits, match the echo count copy's netlist name
(``symbol_cycle_echo``) in the channel rule, repair with setup and hold
margins and slew and capacitance margins, and split clock buffers of
fanout over 8; it was not run.

The routed picture of this run was replaced by that of run 43
(``43_span_kept_lane_update.rst``).
