=========================================
Run 17: u_eq facing the ctrl channel
=========================================

This run repeated run 16 with ``u_eq`` placed R0, so that its pins face
down into the ctrl channel, and with ``u_eq`` and ``eq_port`` counted in the
ctrl channel's share of the budget. It ran in a separate work area with
``SPAN_EQ_ORIENT=R0``.

1. Crossings
============

``eq_port`` sits between the SRAM and the FFE, DFE and ``span_ctrl``. With
the SRAM's pins facing the eq channel, the FFE and DFE push and read ports
and the host port to ``eq_port``, and the BIST bus to the SRAM itself, all
crossed ``u_eq``. With the pins facing the ctrl channel, ``eq_port`` is
placed there, and only the transmitter's reads of the precoder taps, the
echo canceller's links to ``span_ctrl`` and ``timing_rec`` and the BIST
bus to the northern SRAMs cross. The following table gives the nets by the
places of their pins.

=================================== ======== ========
Pins in                             Run 16   Run 17
=================================== ======== ========
``u_eq`` and the ctrl channel       78       310
``u_eq`` and the eq channel         223      0
ctrl channel and eq channel         186      167
ctrl channel and lane channel       40       53
Nets across ``u_eq``                328      244
=================================== ======== ========

2. Results
==========

Run 16 gives the figures side by side. The first pass of global route
ended in 22 s with no overflow on any layer::

    Metal2          185254         93886           50.68%             0 /  0 /  0
    Metal4          185478         47463           25.59%             0 /  0 /  0
    Total           937538        280616           29.93%             0 /  0 /  0

The repair after it added 66 buffers for 53 slew and 12 capacitance
violations, and the incremental route that followed took 5 s. Setup repair
on global-route parasitics then started from ``-5.738`` ns, led by the
echo lanes' multipliers, and was stopped at ``-2.197`` ns after about 1,000
moves. After the tree the repair had ended at ``-0.269`` ns on
``g_lane[0].u_lane.u_multiply``, so timing is not within 0.1 ns, and
detailed routing was not run.

3. Decision
===========

``span_plan.py`` takes ``--eq-orient R0`` (``SPAN_EQ_ORIENT=R0`` in
``flow.mk``), but the flow stays at MX for now, because
``scripts/check_floorplan.py`` requires MX for ``u_eq`` and CI runs it.
Once that check expects R0, R0 should become the default. The echo lanes'
paths into the eq channel across ``u_hist`` and ``u_tap[1]`` are the next
limit on timing.

4. Not run
==========

``report_paths.tcl`` was not run after the tree, the drop was not estimated
on this placement, and detailed routing was not run. The top was not
placed with this span.
