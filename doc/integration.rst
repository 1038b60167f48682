=================================
H2R Regenerator Integration Notes
=================================

1. Design
=========

The H2R chip ``h2r_top`` is a square die of 2,875 um (Design
Specification, section 7.2) with 55 pads in the kit's ``sg13g2_io`` ring, a
seal ring and density fill. It holds two copies of the span partition
``h2r_span``, a column of 1,007.04 by 2,169.72 um, span A
as drawn on the west side and span B mirrored on the east side, each facing
its own AFE. The ports and registers are given in the H2R Regenerator
Interface, and the pad positions in the H2R Regenerator Pinout.

``make handoff`` builds the views below into ``build/handoff/`` from the
final databases of both levels. The chip GDS is the flow's filled GDS,
taken only when the fill stage's stamp matches the final stage and the GDS
holds the seal ring, the span and the pad corners. It writes
``manifest.tsv`` with the SHA-256 of each view and of every database file
it was made from, with the run, and it fails when a view is missing or when
a database has changed since its view was made. ``HANDOFF_ROOT`` names the
checkout whose ``build/flow`` holds the databases, and ``HANDOFF_SPAN_RUN``
and ``HANDOFF_TOP_RUN`` name their runs.

The following table gives the views.

=========================== ====================================================
File                        Contents
=========================== ====================================================
h2r_top.gds                 Chip GDS with the seal ring, both spans, the SRAMs,
                            the pad ring and the fill
h2r_span.lef                Span abstract
h2r_span_<corner>.lib       Span timing model per corner (slow, typ, fast)
h2r_top.v, h2r_span.v       Netlists without supply pins or physical-only cells
h2r_top_pg.v, h2r_span_pg.v Netlists with supply pins and every cell, for LVS
<level>_<corner>.spef       Parasitics per level and corner
<level>_<mode>.sdc          Constraints per level and mode (func, shift, bist)
=========================== ====================================================

The span's views and both netlists are written by the flow's own scripts
on the final databases. From runs 33 and 35 the span's LEF and Liberty and
both signal netlists came out identical to the flow's own copies. The
typical SPEF is the final stage's extraction, and the slow and fast SPEFs
scale its wire capacitance by 1.12 and 0.88, as sign-off does. Note that
the top's SPEF has no parasitics on 67 pad nets (section 10).

2. Supplies and Pads
====================

The core runs from VDD and the pad ring from IOVDD. The core grid takes
its supply only from the five VDD and five VSS pads through the core ring.
Each edge carries one IOVDD and one IOVSS pad. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, whose nominal drive
is 30 mA. The design sets no order between the two supplies at power-up.

The following table gives the supplies at the three corners of the
sign-off timing.

========== ======= ======= ======= =====================
Supply     Slow    Typical Fast    Pads
========== ======= ======= ======= =====================
VDD        1.08 V  1.20 V  1.32 V  5 (north, west, east,
                                   two south)
VSS        0 V     0 V     0 V     5, as VDD
IOVDD      3.0 V   3.3 V   3.6 V   4, one per edge
IOVSS      0 V     0 V     0 V     4, one per edge
========== ======= ======= ======= =====================

The slow corner is at 125 C and the fast corner at -40 C. The static IR
drop limit is 2% of VDD (24 mV) at 1.25 times full-load power, shared as
1.0% at the top and 0.6% in each span, at full load. Sign-off's IR check
passes on the span of run 57 and the top of run 58, at the power of its
workload run (87.836 mW): 0.029% in the span and 0.752% at the top (VSS, 9.03 mV;
VDD 0.72%, 8.68 mV), 0.78% added, and 1.01% scaled linearly to 1.25
times the full-load core power of the own power check (90.659 mW). ``runs/h2r_top_ir_drop.png`` (``make ir-picture``)
shows the top's drop, VDD left and VSS right, red at 12 mV; the spans are
macros there and show grey.

3. Clocks
=========

The three pad clocks are mutually asynchronous and enter on the north
edge. The DAC clocks are made on chip and leave with the data of their
AFE.

The following table gives the clocks.

============== ========== =========== ====================================
Clock          Frequency  Period (ns) Source
============== ========== =========== ====================================
``clk_core``   115.88 MHz 8.6296      Oscillator on the board, 224 times
                                      the symbol rate
``clk_conv``   16.384 MHz 61.035      AFEs' crystal
``clk_ring``   12.5 MHz   80.0        Register ring host
``dac_a_clk``, 4.139 MHz  241.63      ``clk_core`` divided by 28 on chip,
``dac_b_clk``                         forwarded on the DAC pads
============== ========== =========== ====================================

Timing is closed with 0.26 ns of setup and 0.05 ns of hold uncertainty on
every clock and 5% on-chip variation. A crossing between the pad clocks
goes through a synchronizer or a toggle handshake, so the board needs no
phase relation between them. ``clk_core`` must be running while ``rst_n``
is released, because the DAC clocks and their reset synchronizers depend on
it. In scan mode the three clock pads take one tester clock (section 8).

4. Reset and Power-Up
=====================

``rst_n`` (active low) resets every domain asynchronously. Each of the five
domains (``clk_core``, ``clk_conv``, ``clk_ring`` and the two DAC clocks)
releases its reset through a two-stage synchronizer on its own clock, so a
domain leaves reset on its second clock edge after ``rst_n`` rises. The DAC
dividers are held by the core reset, so ``dac_a_clk`` and ``dac_b_clk`` stay
low until the core domain releases, and the DAC domains release on the
second rising edge of their clock after that. While in reset the DAC data
and frame pins are low.

After the core domain releases, each span clears its five SRAMs and writes
the FFE cursor tap, which takes at most 520 core cycles (4.5 us). Both
spans start disabled, in idle mode, and an access to a span before
SPAN_ENABLE is set is answered with an error.

The following sequence brings the chip up.

1. Apply VDD and IOVDD with ``rst_n`` low, ``scan_mode`` and ``scan_en``
   low, and all three clocks running.
2. Raise ``rst_n`` once the supplies and clocks are stable.
3. Make the first ring access after two ``clk_ring`` edges (section 7).
4. Write SPAN_ENABLE to 0x3 and configure each span (ADAPT, MU, LOOP and
   the taps) in idle mode.
5. Write MODE to 1 (training) in both spans, and to 2 (data) once the far
   ends have trained, after the precoder taps are written.

A span that leaves data mode, by a MODE write or a disable, stops its
payload toward the other span at once. When it returns to data mode the
other span's DAC sends fill for about 36 symbols (the decoder triplets
that the store drops and a fill of 8) before the new payload, and the first
triplets after the fill can be wrong while the decoder and the descrambler
converge. Payload that reached the span before the stop is never sent.

The chip registers are cleared only by ``rst_n``. SPAN_RESET and ADC_RESET
reset one span or one ADC receiver while the rest of the chip runs, as the
H2R Regenerator Interface gives in section 6.

5. Board Loads
==============

Every output is timed into a board load of 5 pF, and every input with the
drive of an ``sg13g2_buf_4``. The 5 pF load is above the 2.63 pF
``max_capacitance`` that the slow Liberty of the kit's pads gives the
``pad`` pin of ``sg13g2_IOPadOut30mA``. Sign-off therefore holds the output
pads to their timing tables, which reach 10 to 30 pF, instead of that
limit. A board must load no output with more than 5 pF, which is the
board's limit and the load of every timing figure here. In function
``scan_mode`` and ``scan_en`` must be held low on the board.

The following table gives the output pads at 5 pF at the slow corner
(1.08 V core, 3.0 V pads, 125 C), from ``make own-pad-load`` on the top of
run 58 with its sign-off parasitics. The delay runs from the pad's core
input ``c2p`` to ``pad``, and the transition is the timer's, 10% to 90%,
at ``pad``. Every output pad is an ``sg13g2_IOPadOut30mA``.

======================== ============== ============== =============== ===============
Ports                    Rise (ns)      Fall (ns)      Rise delay (ns) Fall delay (ns)
======================== ============== ============== =============== ===============
``dac_x_clk``            1.67           1.83           3.52            3.44
``dac_x_data``,          1.67           1.83           3.71 to 3.91    3.46 to 3.49
``dac_x_frame``
``ring_out_data``,       1.67           1.83           3.92 to 4.20    3.49 to 3.53
``ring_out_frame``,
``ring_irq``
``scan_out``             1.67           1.83           3.71 to 3.73    3.46
======================== ============== ============== =============== ===============

The ring outputs reach their pads with 0.9 to 1.4 ns of input slew (0.4
to 0.9 ns at the DAC data and frame pads), which adds up to 0.4 ns of pad
delay against the DAC pads.

6. Port Timing at the Pads
==========================

The AFE, ring and scan ports are timed at the pads. An ADC input is launched by the AFE
on the rising edge of ``clk_conv`` and is sampled by the chip on the next
rising edge. DAC data and frame change on the falling edge of
``dac_x_clk``, and the AFE samples them on the rising edge at its pin.

The ADC inputs are ``adc_x_data`` and ``adc_x_frame``, the DAC outputs
``dac_x_data`` and ``dac_x_frame``, the ring inputs ``ring_in_data`` and
``ring_in_frame``, the ring outputs ``ring_out_data``, ``ring_out_frame``
and ``ring_irq``, and the scan ports ``scan_in``, ``scan_en`` and
``scan_out``. The following table gives their budgets, which the sign-off
timing of run 58 meets in every mode and corner.

============ ============= ================== ========================================
Port         Clock         Edge               Budget at the pad
============ ============= ================== ========================================
ADC inputs   ``clk_conv``  rising             Valid at most 24 ns after the edge and
                                              held at least 0 ns after it
DAC outputs  ``dac_x_clk`` rising, at its pad Valid at least 100 ns before the edge
                                              and held at least 0 ns after it
Ring inputs  ``clk_ring``  rising             Valid at most 40 ns after the edge
Ring outputs ``clk_ring``  rising             Valid at most 40 ns after the edge
Scan ports   tester clock  rising             10 ns each way, in the shift mode
============ ============= ================== ========================================

The DAC budget leaves 241.63 / 2 - 100 = 20.8 ns for the chip from the
falling edge of ``dac_x_clk`` at its pad to the data at the pad. The ADC
budget leaves 61.035 - 24 = 37.0 ns from the pad to the first capture
register.

7. Register Ring, First Access
==============================

A request frame whose first bit is driven in the ``clk_ring`` cycle that
begins with the second rising ``clk_ring`` edge after ``rst_n`` rises, and
is sampled on the third, is received. A frame that starts earlier is
dropped. The first access should read CHIP_ID, which also checks the
wiring of the ring. Its request is 48 zero bits with ``ring_in_frame`` high
on the first, and the response is 0x000048325201 (no error, read, target 0,
address 0x000, data 0x48325201) within the time that the H2R Regenerator
Interface gives in section 1.3.

A span answers only after SPAN_ENABLE has enabled it. An access that
arrives during the span's SRAM initialization is answered when it ends,
well inside the ring's time-out. Every error sets a bit of BUS_ERROR,
which the host clears by writing 1 to it.

8. Scan
=======

The chip has two scan chains of ``sg13g2_sdfrbpq_1`` flops in placement
order, with lockup latches where the clock domain changes. Chain 0 runs
from ``scan_in[0]`` through the top's west and south logic and span A to
``scan_out[0]``, and chain 1 through the top's east logic and span B. In
scan mode every domain takes its reset from ``rst_n`` directly, the DAC
clock multiplexers select ``clk_core``, and the span clock gates are
opened by ``scan_en``. The SRAMs are not on the chains.

The following table gives the chains of run 58, from the project's scan
simulation (``make own-scan``).

======= ======= ================ ============== ===============
Chain   Flops   Of which in span Lockup latches Falling edge
======= ======= ================ ============== ===============
0       5,727   5,496            3              5
1       5,662   5,496            3              5
======= ======= ================ ============== ===============

The falling-edge flops are the DAC output registers. The tester applies
the following procedure.

1. Hold ``scan_mode`` at 1 for the whole test and drive ``clk_core``,
   ``clk_conv`` and ``clk_ring`` with one tester clock of 50 ns (20 MHz).
2. Hold ``rst_n`` at 1, except for patterns that test the resets.
3. Shift with ``scan_en`` at 1 for 5,727 cycles, the length of chain 0.
   Inputs change 10 ns after the rising edge and outputs are strobed 45 ns
   after it.
4. Capture with ``scan_en`` at 0 for one cycle, then shift out while the
   next pattern shifts in.

``scan_out`` is held low while ``scan_mode`` is 0. The scan simulation
shifts and captures 32 random states through both chains and passes. No
ATPG pattern set has been made.

9. Memory BIST
==============

Each span runs March C- on its five SRAMs at speed on ``clk_core``, started
and read through the ring. A run takes 10,246 core cycles (88.4 us) and
leaves the tap SRAM contents undefined and the transmit history at 0. The
following sequence tests all ten SRAMs.

1. Enable both spans (SPAN_ENABLE = 0x3) and leave them in idle mode.
2. Write BIST_MODE to 0x3 and wait until STATUS.bist_accepted is 1 in both
   spans.
3. Optionally set bit 1 of IRQ_MASK in each span and bits 0 and 1 of the
   chip's IRQ_MASK, so that ``ring_irq`` marks the end of the runs.
4. Write BIST_CTRL to 1 in each span.
5. Wait until STATUS.bist_done is 1, then read BIST_RESULT. A value of 0
   is a pass, and a set bit names the SRAM that failed.
6. Write 0x2 to IRQ_STATUS in each span, write BIST_MODE to 0 and wait
   until STATUS.bist_accepted is 0.
7. Restore the SRAMs, either by a span soft reset (SPAN_RESET), which
   clears them and sets the FFE cursor, or by writing every tap. Either
   way the echo taps adapt on the samples actually sent once training
   starts, since the transmit history has no tap window and is 0 after
   the run.

The testbench runs this sequence in its ``bist`` test.

10. Open Items
==============

This section lists the open items of the current run. Run 59 is the
release run of release 1.1, ``make signoff`` from a clean checkout of one
commit (runs/59_release.rst). Both levels give SIGNOFF PASS with
``--release``, and every own check passes: flat timing of both levels in
one STA meets setup by 0.207 ns and hold by 0.023 ns, and the strict copy
of the kit's antenna deck marks nothing. No item is open in
``signoff/pending``. Run 59 repeats runs 57 and 58, which reached the
layout (runs/57_span_antenna_join.rst, runs/58_top_hold_patch.rst), and
their figures are run 59's where these notes name them.

Release 1.0 is commit 492d25d: ``make signoff`` from a clean checkout
with an empty build folder passed in run 50 (runs/50_release.rst), with
the same netlists, parasitics and sign-off figures as runs 48 and 49.
``signoff run --release`` passes on run 49's top and passed on run 48's
span, which are run 50's levels too.
