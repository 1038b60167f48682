===================================
Runs 28 to 30: the top routed to GDS
===================================

An early top (on run 24's views from the clock tree database, four
threads) was taken to detailed routing first, to try the top's routing,
ECO round and finishing: global route had no overflow, detailed route ended
with 0 violations and no antenna violation, and the ECO round raised hold
from -0.042 ns to +0.098 ns. It showed two faults of the flow, both fixed
before run 28: ``sta::max_fanout_violation_count`` crashes on a routed top
(signal 11 in ``CheckFanouts``), and the pad-driven nets were not
buffered (``scan_en`` reached 414 pins straight from its pad).

Runs 28 to 30 use run 26's final span views (one corner per session) and
GDS, at eight threads. Each took about ten minutes from synthesis to GDS.

Run 28
======

The latency balancing after the tree put 33 ``sg13g2_buf_8`` between the
clock root and the top's tree (hold into the spans from -2.081 ns to
+0.089 ns). Global route had no overflow, detailed route 0 violations, and
the ECO round read +0.907 ns setup and +0.087 ns hold. Sign-off's timing
then failed in three places:

* slew at 243 scan-enable pins, 4.78 ns against 2.51: the buffer beside the
  ``scan_en`` pad drove 417 pins, because ``repair_design`` leaves a net
  that is constant under case analysis alone;
* hold into the DAC domains, -3.62 ns at the fast corner
  (``u_tx_timer.dac_load`` to ``u_dac_b.word_q``), which a flow-only
  exception had left to sign-off;
* clock slew of 845 ps at the DAC registers, and port skew in shift mode
  (``u_dac_b.dac_data`` clocked at 9.1 ns against a mean of 4.3 ns).

Runs 29 and 30
==============

Run 29 set a fanout limit of 8 for ``repair_design`` and dropped the
flow-only hold exception into the DAC domains. The scan-enable net was not
changed (constant under case analysis), and with the slow and the fast
corner in one session the repair after the tree read the DAC holds at
-6.69 ns and inserted no buffer on them (the generated DAC clocks take the
slow latency at the fast corner, see 'Noticed' in the README).

Run 30 builds a tree under each pad buffer before placement repair
(``flow/scripts/pad_buffers_top.tcl``)::

    pad_buffers_top: h2r_pad_net_1112 level 0, 414 loads into 56 buffers
    pad_buffers_top: h2r_pad_net_1112 level 1, 56 loads into 9 buffers
    pad_buffers_top: h2r_pad_net_1112 level 2, 9 loads into 2 buffers

Global route had no overflow, detailed route 0 violations, and the ECO
round ended at +0.808 ns setup. Sign-off (``signoff run
signoff/h2r_top.toml``) no longer finds the scan-enable slew; LVS passes
(24 of 24 items) and the antenna check passes. What it still finds is in
``signoff/pending``: hold into the DAC domains (-3.60 ns, 36 endpoints in
func) and in shift mode (-3.01 ns at the fast corner, about 445
endpoints), the DAC clock slew (868 ps) and shift-mode port skew, the DAC
clock multiplexers' load (338 fF against 300), the routing top layer at
the bond pads, and the levels check. The gate simulation stopped in the
span RTL's BIST_EN check before reset had acted; with the design's checks
off until the release of rst_n it passes (24 of 24). The kit's deck had not
finished after 70 minutes; its finished parts gave 767 pad-frame findings
(``Pad.fR_*``, bond pads against their frame) and 158 fill density
findings, the top having no fill yet.

.. image:: h2r_top_routed.png
