==============================================
Run 18: u_eq R0 by default, 29-cycle Viterbi
==============================================

This run placed the span with ``u_eq`` turned to face the ctrl channel (R0)
as the flow's default and with the RTL of commit 4d57505, whose Viterbi
decoder is the 29-cycle version restored after run 12. It stopped after
placement, because global route of run 17 had already shown the next
limit (run 19).

The repair after placement started from -5.17 ns on the restored decoder's
add-compare-select paths::

    0* | ... | -5.169 | -113.7 | -4036.6 | 2794 | u_viterbi.metric_new\[12\]\[9\]$_DFFE_PP_/D

and ended at -0.007 ns on ``u_ffe.ffe_push_data[1]``, with 225 hold buffers
and no failures in detailed placement (35,860 cells, design area
1,099,956 um2 with the SRAMs).

A probe of run 17's clock tree database through global route (the same
floorplan) read -5.75 ns on ``g_lane[0].u_lane.u_multiply``: the lane's
multiplier was split between the eq channel and the ctrl channel below
``u_eq``, with wires of 0.14 to 0.20 pF between its gates, and its
registers were spread over the lane and eq channels (about 160 and 130
flops of each lane). The fix is in run 19.

Not run: the clock tree, global and detailed route.
