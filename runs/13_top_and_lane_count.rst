=============================================
Run 13: top from the new abstract, lane count
=============================================

The span abstract (LEF and one Liberty view a corner, each corner in its
own session) was written again from the placed span of run 12, and the top
was synthesized, floorplanned and placed with both spans as macros from it.

1. Top
======

``top_plan.py`` sized the die from the new column::

    top_plan: die 3029 um square, core 2348.64 x 2347.38 um, spans at x 400.32 and 1776.48, y 419.58

The core needs 2 x 60 + 2 x 852.48 + 120 = 1,944.96 um in width and
80 + 2,188.62 + 80 = 2,348.62 um in height, so the square core grew by
11.04 um and the die by 11 um against run 09.

The following table gives the figures. Timing is from the committed
constraints as sign-off reads them (``SIGNOFF_MODE`` set), one session for
each mode and corner, with the span abstract, ideal clocks and placement
parasitics.

============================== ================ ================
Figure                         Run 09           Run 13
============================== ================ ================
Die                            3,018 um square  3,029 um square
Core (um)                      2,337.60 x       2,348.64 x
                               2,336.04         2,347.38
Top cells, pads aside          1,252            1,247
Top cell area (um2)            32,910           32,857
Chain into u_span_a            84 flops         84 flops
Chain into u_span_b            313 flops        313 flops
Lockup latches                 5                5
func, slow, worst setup        0.00 (WNS)       0.30 ns
func, slow, TNS                0.00             0.00
shift, slow, worst setup       0.00 (WNS)       8.90 ns
Worst hold, fast, every mode   0.11 (shift)     0.12 ns
============================== ================ ================

The worst setup path in ``func`` is ``rst_n`` into ``u_span_a``, and the
worst hold in every mode is at ``scan_lockup_1/D``. The flow's own report
after placement repair reads ``wns max -1.31`` from ``scan_lockup_2`` to
``u_adc_b.held_q[6]`` (``SCD``). It comes from the flow's copy of the
constraints, which is read before the lockups exist and so lacks their
crossing bound. Read afresh, the committed constraints time that path
within the bound.

2. Lane count
=============

``ECHO_LANES`` is set so that the chip's placed cell count comes nearest
31,000. The following table gives the counts of runs 12 and 13 in standard
cells, without SRAMs and pads. The third lane is taken as 2,700 cells a
span, since one ``echo_lane`` synthesized alone in this run gave 2,743.

================================ ============ ============
Figure                           2 lanes      3 lanes
================================ ============ ============
Span, placed                     33,978       about 36,700
Top, placed                      1,247        1,247
Chip, placed                     69,203       about 74,600
Over 31,000                      38,203       about 43,600
SRAMs                            10           12
================================ ============ ============

``ECHO_LANES`` stays at 2. Both counts are more than twice 31,000, and two
lanes come nearer by about 5,400 cells. A third lane would also add an SRAM
to each column and a 137 um row of ``u_tap[2]`` with its channel, so the
column, the die, BIST and the limits would all have to be derived again.

3. Not run
==========

The top was not taken past placement, and its timing rests on the span
abstract, so its figures are estimates.

The placed top is shown below (north up, TopMetal and Metal4 and up
hidden). The spans are the abstract's outlines.

.. image:: h2r_top_placed.png
