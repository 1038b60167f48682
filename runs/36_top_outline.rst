==================================================
Run 36: the top on the outline of RTL freeze
==================================================

Run 36 builds the top from synthesis on the outline that section 7.2 of the
specification derives from the die-area goal: a die of 2,686 by 3,078 um
(8,267,508 um2), a core of 2,005.44 by 2,396.52 um, and the span column of
run 33 unchanged. It uses run 33's span views and GDS, and its own build
folder, so that the spans of runs 33 and 38 were not touched. It was built
several times from the clock tree on, each time with the fix below, and the
last build went through the ECO rounds, the finishing stage and the fill.

1. Faults and fixes
===================

The following table gives each fault in the order it was met.

==== ============================================ ============================================
No.  Tool's line or figure                        Cause and fix
==== ============================================ ============================================
1    ``MPL-0006 Found macro that does not fit in  The platform's macro halo of 40 um makes
     the core`` (macro with halos 2,416.04 um     each span 80 um taller than the core allows.
     tall, core 2,396.52 um)                      ``MACRO_PLACE_HALO = 10 10`` in the top's
                                                  configuration.
2    3.26 ns of clock slew at the ADC registers   The tree builder put two ADC registers in
     (typical, global route), one leaf from the   the strip and four synchronizers in the
     centre channel to the strip 0.9 mm away      centre channel on one leaf. The AFE units
                                                  are moved into their strips after global
                                                  placement.
3    ``GPL-0304 RePlAce diverged at initial       A placement region for the strips; the
     iteration``                                  placer's region counted the spans as fixed
                                                  area inside it. Replaced by the move after
                                                  global placement (``strips.tcl``).
4    2.9 ns at ``u_clk_rst.u_conv_reset`` and     Leaves still spanned strip and centre. Each
     ``u_dac_a_reset`` clock pins                 leaf whose loads spread over more than
                                                  200 um gets a buffer at the centre of the
                                                  loads in each 200 um square, and the DAC
                                                  reset synchronizers go into their strips.
5    ``1 buffers between the root and the tree,   The first delay buffer only takes over the
     worst hold into the spans -0.607 ns``, DAC   end of the long wire from the clock pad
     registers 0.9 ns after clk_core              (3 ps gained), and the loop stopped on it.
                                                  The loop now stops only after its second
                                                  stage, with every buffer beside the roots.
6    ``DPL-0002 Could not fill gap of 446 sites`` Decaps of 4 and 8 sites cannot close every
                                                  gap: fill cells end the decap list.
7    ``DPL-0036 Detailed placement failed`` on    Decaps took every free site, so the router's
     19 antenna diodes                            antenna repair found none. Every fourth
                                                  decap is taken out again (28,549 placed,
                                                  9,516 left out), here and in the ECO.
8    GatPoly 14.39% against GFil.g's 15% after    The fill's GatPoly bar over each Activ
     the fill, Activ 41.55%                       square goes from 1.8 to 3.4 um.
==== ============================================ ============================================

With these, every register clock pin of the top was within 105 ps at the
typical corner after global route (2.9 ns before), global route had no
overflow, and the slow corner read +0.28 ns of setup from the global
routes. The fill of the last build gives these densities:

========= ======== ======= ========
Layer     Drawn %  Fill %  Total %
========= ======== ======= ========
Activ     32.09    8.18    40.26
GatPoly   10.90    5.41    16.31
========= ======== ======= ========

2. Not run
==========

Run 36 carries run 33's span and is not the chip of record; its sign-off
was run only for the layout and timing checks and the DRC, to find faults
ahead of run 39.
