=========================
H2R Regenerator Review
=========================

1. Findings
===========

The plan was checked by working concrete cases through it: pin and area
counts against the floorplan, timing budgets across the span boundary and
the corners, the clock and power plans, and the design's own hazards. Each
finding below gives the failing case, its severity, the fix that the
specification now contains, and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench (tb/README.rst).

1.1 First review
----------------

The following table gives the findings of the first review.

===== ======================================= ======== ======================================= ==========================
No.   Failing case                            Severity Fix                                     Covering test or run
===== ======================================= ======== ======================================= ==========================
R1    A read of a disabled or reset span      serious  The top answers such a request with     test=disable
      never gets ``reg_ack``, so the single            read data 0 and an error and times out
      bus master hangs. Outputs frozen at the          every span access after 1024 cycles.
      gate give stale reads, a stuck                   ``reg_ack``, ``irq``, ``xs_ok_out`` and
      interrupt and a frozen triplet taken             ``dac_word`` are masked while the span
      as valid by the other encoder.                   is disabled or in reset. The span gate
                                                       closes only after ``idle``.
R2    An ADC receiver reset clears the        serious  The reset covers both sides of the      test=reset_adc
      request toggle, so the core side sees            crossing, the edge detector starts
      a false toggle and takes a zero                  from the synchronized toggle, and the
      sample. The rate converter laps its              span sees ``adc_hold`` (see S3).
      buffer during a long reset and comes
      back 54 samples behind.
R3    During a span soft reset the other      serious  A store whose reader is inactive is     test=reset_span,
      span's store fills and slips every 8             held empty and counts no slip. On the   test=one_span,
      symbols. At release the reader starts            first request it fills to 8 before it   test=offset
      at any fill, and latency reaches 42.9            is read.
      symbols.
R4    BIST mode set while a span trains       serious  BIST mode is accepted only while the    test=bist, and the
      raises ``BIST_EN`` next to a lane                span is idle. Ports are quiet for a     wrapper's assertion in
      access, which the SRAM forbids and               cycle on each side of a ``BIST_EN``     every run
      its model does not check.                        edge, and the SRAM wrapper asserts the
                                                       rule.
R5    No mode timed the capture cycle, and    serious  ``shift`` holds ``scan_mode`` at 1 and  Sign-off timing in
      registering ``scan_en`` and ``rst_n``            leaves ``scan_en`` free. The clock,     ``shift``; the scan
      at the span boundary would delay the             ``rst_n``, ``scan_en``, ``scan_mode``   shift simulation
      span's shift by a cycle.                         and ``bist_mode`` are not registered at
                                                       the span boundary.
R6    Every output's 5 pF board load is above serious  Outputs use 30 mA pads, and each        Sign-off electrical and
      the ``max_capacitance`` of every IHP             output pad's pad pin is listed under     port timing at slow
      output pad at the slow corner.                   ``[[timing.macro_pin]]`` with the
                                                       reason.
R7    A 2.3 mm die leaves 1,660 um inside the serious  The die is about 2.5 mm. ``adc_rx`` and The floorplan script; the
      pad ring, and the spans left the AFE             ``dac_tx`` sit in a 60 um strip beside   CI floorplan check
      signals no path to their port logic.             each span.
R8    Utilization of 52% cannot be read at    serious  Chip core utilization is measured flat. The utilization script
      the top of the hierarchy, and the span           The span's density is chosen for         at each run
      column had no room for scan flops or             routability, with scan flops and hold
      hold buffers.                                    buffers in its budget.
R9    History data was planned to cross       minor    It runs in a routing strip on the       Placed timing of the
      ``u_tap[1]`` on Metal5, which is                 span's inner edge kept free by a soft   history path at slow
      horizontal and carries the straps.               blockage.
R10   ``ECHO_LANES`` was to be chosen from    minor    The placed count decides, and three     Cell counts in runs/
      the synthesis count, and three lanes             lanes would re-derive the column, die,
      make twelve SRAMs.                               BIST and limits.
R11   Span mode had two owners and no port.   minor    The mode lives only in ``span_ctrl``    test=data, test=idle
                                                       and is reached on the register bus.
R12   In data mode FFE write-backs on         minor    The precoder has priority, FFE          test=data over both
      ``u_eq`` port B fall inside the                  write-backs queue (up to 32), and the   far-end rate offsets
      precoder's reads for some far-end                FFE budget is 160 cycles.
      phases.
R13   The delayed update of a lane's last     minor    Each lane holds the sign of its oldest  test=tail
      tap needs a sample that the sweep does           sample in a register (see S2).
      not read.
===== ======================================= ======== ======================================= ==========================

1.2 Second review
-----------------

The following table gives the findings of the second review.

===== ======================================= ======== ======================================= ==========================
No.   Failing case                            Severity Fix                                     Covering test or run
===== ======================================= ======== ======================================= ==========================
S1    With the far end 100 ppm fast, two      serious  A queue of four samples sits between    test=offset at +-1000 ppm,
      interpolation instants fall into one             ``timing_rec`` and ``ffe``, and a       and the queue overflow
      slot about every 10,000 slots, so two            far-end symbol starts only when the     assertion
      far-end symbols complete 112 cycles              previous symbol's sweeps and write-
      apart while FFE and DFE take up to 174.          backs have finished.
S2    Phase 1 of the last tap of each lane    serious  The last-tap sign register is taken     test=tail; the model test
      took the sample of tap 94 from the               from the previous symbol and updated    of the tail echo path
      previous sweep, so taps 94 and 95                once per symbol after the slot 1
      always got equal increments.                     sweep, for both phases.
S3    An ADC receiver reset during data mode  serious  ``adc_hold`` tells the span of the      test=reset_adc
      left the rate converter's fraction               reset. The NCO keeps advancing, the
      half a sample wrong, so trained echo             write address is restored to the time
      taps cancelled only about 13 dB.                 lag, and adaptation waits until the
                                                       interpolator holds only new samples.
S4    A span disabled in traffic never        serious  The span's ``enable`` input makes       test=disable
      stopped, since ``span_ctrl`` held the            ``span_ctrl`` finish its accesses and
      only copy of the mode and the host               enter idle in any mode, and the gate
      could no longer reach it.                        closes after ``idle``.
===== ======================================= ======== ======================================= ==========================

1.3 Findings of the implementation
----------------------------------

The following table gives the faults that the reference model, the
top-level testbench and the first placement found in the plan after the
reviews.

===== ======================================= ======== ======================================= ==========================
No.   Failing case                            Severity Fix                                     Covering test or run
===== ======================================= ======== ======================================= ==========================
S5    A span whose encoder sends fill         serious  The payload and the fill are scrambled  Model test of the
      (triplet 000) transmits only negative            on the line (x^23 + x^18 + 1) and       scrambler; test=one_span
      samples. The sign-data echo update               descrambled after the Viterbi decoder.
      then drives a DC offset of about 256
      counts into the received samples, and
      the model decoded with 3,689 triplet
      errors.
S6    A 192-tap canceller trained against a   serious  Activation starts with the far end      The model's data and
      far end that is already training keeps           silent, so the echo trains alone (MU     offset cases; test=data
      about sqrt(192/t) of the far-end rms             register schedule in the reference
      after t symbols, so data mode failed             model datasheet).
      in the model at every step size.
S7    The span holds 4,811 flops and places   minor    ECHO_LANES stays 2, the span column     runs/ runs 12 and 13
      at 33,978 cells against the planned              and the die are derived from the
      14,000, so the 780 by 1,560 um column            measured area (section 7 of the
      and the 2.5 mm die do not hold it.               specification), and the outline is
                                                       set at RTL freeze.
S8    In training the FFE and DFE adapted     serious  A training symbol whose slicer input    test=reset_adc; the model
      while the far end was silent, and the            lies outside 8,192 to 24,576 in         tests of the training gate
      2-PAM slicer decided on residual echo            magnitude, or whose FFE output lies     at ADC latencies of 33 and
      with errors near 16,384. The DFE drove           below 8,192 in magnitude, gives no FFE  54 cycles and with the
      itself into a self-sustained +-16,384            or DFE update, and timing recovery      pulse echo
      sequence, and at some ADC latencies the          still takes it. The test on the FFE
      receiver ran at twice the model's                output keeps the DFE feedback from
      slicer error in data mode. Span B of             holding the slicer input near a level.
      test=reset_adc failed from triplet 382,          A far end whose level at the slicer is
      and the model at 33 and 54 cycles made           more than 50% off nominal never trains.
      thousands of triplet errors.
===== ======================================= ======== ======================================= ==========================


1.4 Review of the outline at RTL freeze
---------------------------------------

The outline of section 7.2 of the specification (die 2,686 by 3,078 um,
core 2,005.44 by 2,396.52 um) was checked against the first placement and
global route of top run 36, which uses the span views of run 33. The timing
figures come from OpenSTA sessions of one corner each on the global route
database, with parasitics estimated from the global route. The flow's own
session, which loads the slow and fast corners together, reads larger hold
misses (-4.34 ns at ``u_dac_a.word_q[0]``). Sign-off has not run on this
outline, and none of it is routed. The following table gives the findings.

===== ======================================= ======== ======================================= ==========================
No.   Failing case                            Severity Fix                                     Covering test or run
===== ======================================= ======== ======================================= ==========================
O1    The DAC dividers take their clock from  serious  Proposed: each DAC branch gets its own  open (top hold in func at
      tap 5 of the delay chain, which stands           buffer at the tap and repeaters along   the fast corner)
      in the centre channel at y 2,250 um,             the wire to its strip, so that its
      while the dividers sit in the strips at          delay follows the cell delay of the
      y 1,247 to 1,259 um. The tap net spans           core tree. The tap choice is then
      2,955 um (half perimeter) on one                 checked against hold at the DAC
      ``sg13g2_buf_8``, and the buffer in              registers after global route, at the
      front of each divider reads 4.66, 4.27           slow and the fast corner.
      and 4.05 ns at the slow, typical and
      fast corners, since wire delay does not
      scale with the corner. The tap was
      chosen at tree synthesis with the DAC
      registers 0.23 ns after ``clk_core``
      (slow), but on the global route
      database ``u_dac_a.word_q[0]`` is
      clocked at 8.46 ns against 3.30 ns at
      ``u_chip_regs``. After 476 hold buffers
      the worst endpoint misses hold by 0.12
      ns (slow), 1.22 ns (typical) and 1.82
      ns (fast), and 34 ``word_q`` and
      ``first_q`` endpoints of both DACs miss
      at the fast corner.
O2    Top run 36 stops before detailed        serious  Proposed: the decap list ends with      open
      routing. The decap step places                   ``sg13g2_fill_2`` and
      ``sg13g2_decap_8`` (7 sites) and                 ``sg13g2_fill_1``, so that the rest of
      ``sg13g2_decap_4`` (4 sites) and fails           each gap (at most 3 sites) closes, and
      with DPL-0002 on a gap of 446 sites at           the top is rerun from global route.
      the core's south-west corner, because a
      largest-first fill leaves 1 site (63 x
      7 + 4 + 1). No routed chip of this
      outline exists, so the 52% to 53% band,
      the route and the chip's density rules
      are not yet shown on it.
O3    Section 7.2 of the specification rules  serious  Proposed: section 7.2 of the            open
      out a square die of the goal's area              specification derives the comparison
      with figures that the column does not            from the channel heights of the span
      reproduce (2,290 um of height at 950 um          plan. Either a square outline is placed
      of width, 1,080 um of width at 2,150             once (column 977 um wide, eq channel at
      um). From the channel boxes of span run          its routed height), or the departure
      33 (ctrl 976.82, eq 141.44 and lane              from the square die is stated with the
      262.40 um, with 955.38 um of fixed               margin found here.
      height), a column widened to the 977.04
      um that the square core holds needs
      2,168.5 um at the same density if only
      the rows under the SRAM width (682.99
      um) take cells, and 2,215.2 um if the
      strip across the channels takes cells
      and the eq channel keeps its height.
      Against the square core's 2,192.4 um
      less two 10 um halos, the margin is
      +3.9 to -42.8 um, not the 95 to 205 um
      that the text implies.
O4    Each span-level gate                    minor    Proposed: an ``sg13g2_buf_16`` between  open
      (``sg13g2_slgcp_1``) drives its span's           each span-level gate and its span's
      ``clk_core`` pin (108 fF) with no                clock pin, with the number of chain
      buffer. At global route the pin of span          stages for hold into the spans checked
      B sees 472 ps of transition at the               again.
      typical corner, against 150 ps for a
      register clock pin and the 186 ps at
      which the span's own sign-off (run 33,
      slow) timed its clock port.
O5    The clock gating check of ``_1143_``, a minor    Proposed: the gate is placed beside the open
      register-level gate whose enable comes           flops that it clocks, or its enable
      from ``u_adc_b.toggle_seen_q`` through           gets a delay cell, and hold is rerun at
      one xor2, misses hold by 0.22 ns at the          the fast corner.
      fast corner. Its clock arrives at 2.45
      ns against 1.92 ns at the launching
      flop, and the flow's hold repair at
      global route left it.
O6    Section 7.2 of the specification puts   minor    Proposed: sections 7.1 and 7.2 state    open
      the reset synchronizers and                      the placed positions, or the strip
      ``tx_timer`` at the north end of the             script also holds the north units at
      centre channel, but in top run 36 only           the north end, and the comment in the
      the two span-level gates are there. The          top's configuration is corrected.
      flops of ``clk_rst`` lie at y 1,232 to
      1,580 um, ``tx_timer`` at 1,134 to
      1,312 um and ``chip_regs`` at 786 to
      1,077 um, so each span's ``rst_n`` runs
      1.1 to 1.5 mm north to its pin (met by
      at least 4.10 ns at the typical
      corner). Its pin table of section 7.1
      has ``xs_req_out``, ``xs_data_in``,
      ``xs_ok_in`` and ``dac_word`` along the
      eq channel, while the span of run 33
      has them along the ctrl channel (span y
      695 to 1,135 um). The top's
      configuration still gives the spans 40
      um less than the core height, against
      60.48 um.
===== ======================================= ======== ======================================= ==========================

The following table gives the parts of the outline that were checked and
held.

============================== ================================================== ====================================
Item                           Figure                                             Run
============================== ================================================== ====================================
Outline table                  Every row reproduced, die 8,267,508 um2 against    top run 36, floorplan
                               8.27e6 um2, core 634 rows, 52.11% at freeze
Flat utilization               52.6% (2,525,681 um2), 21,540 um2 below 53%        span run 33 final, top run 36 global
                                                                                  route
Rows beside the spans          5 rows (18.9 um) above and below, 50 um strips,    top run 36
                               100 um centre channel between halos
Pads and I/O fillers           8 north at 236 um pitch, 15 west and east at 157   top run 36
                               um, 17 south at 118 um, 263 fillers closing 4,568
                               um of the 8,968 um of pad rows
Span pins                      94 on each inner edge (y 539 to 1,506 um), 34 on   top run 36, span run 33 abstract
                               the outer edge, ``clk_core`` and ``rst_n`` within
                               50 um of the inner corner, global route overflow 0
Static drop of the top         about 8.0 mV on VDD and 8.7 mV (0.73%) on VSS      top run 36 grid, scaled to run 35
                               against the 1.0% share (estimate, see below)
Span clock entry               gates 60 and 68 um from the span pins, pins at     top run 36 global route
                               0.68 ns (fast) and 1.09 ns (typical), hold into
                               the spans met
``xs_`` payload                121 um across the centre channel, setup +5.73 ns   top run 36 global route
                               (slow), hold +0.51 ns (fast)
History and lane path          ``u_hist`` to its read registers +2.17 ns, to      span run 33, extracted
                               ``echo_ctrl`` +5.67 ns, ``lane_x`` to the lanes
                               +5.61 ns (slow), hold at least +0.51 ns
============================== ================================================== ====================================

The top's static drop was estimated with a resistive mesh at a 10 um step
of the TopMetal2 stripes (4 um at 50.4 um), the TopMetal1 stripes of the top
(75.6 um) and of the spans (25.2 um) and the 5 um core ring. The sign-off
power of span run 33 (39.1 mW a span) and 4.7 mW of top logic are spread
evenly, and each net is fed at its five pads. The mesh reads 3.6 mV (VDD)
and 5.2 mV (VSS) for run 35, where sign-off measured 8.15 and 9.23 mV, and
3.5 and 4.9 mV for run 36, which are scaled by the same ratio in the table.
Four of the five VSS pads lie within 440 um of the south edge, so the
mesh's worst VSS point is the north-west corner of the core. The estimate
is not a sign-off figure. The span is unchanged by the outline, so its
history path figures are those of its final database with the slow
corner's extracted parasitics.

The following table gives how each finding was answered. Run 36 is the
top on this outline with span run 33's views, routed, filled and run
through sign-off's layout, timing and DRC checks; runs 38 and 39 are the
span and the top of record.

===== ===================================================== ============================================
No.   Change made                                           Cover
===== ===================================================== ============================================
O1    None to the tap. The ECO's hold round, alone with the Run 36 sign-off: hold +0.061 ns in every
      fast corner, repaired the DAC registers' hold.        mode and corner; run 39 sign-off
O2    Fill cells end the decap list, and every fourth       Run 36 routed with no violation
      decap is left out for the router's antenna diodes
      (DPL-0036 on 19 diodes without it).
O3    Section 7.2 of the specification takes the review's   Specification, section 7.2
      figures (+3.9 to -42.8 um) and states the departure
      from the square die.
O4    None. The ECO's repair buffers the gate's output.     Run 36 sign-off: clock slew 45 ps at most
                                                            at the typical corner, every pin passes
O5    None. The ECO's fast-corner hold round repairs it.    Run 36 sign-off: gating hold passes
O6    Sections 7.1 and 7.2 of the specification state the   Specification, sections 7.1 and 7.2; run 39
      placed positions. The span soft-reset registers are
      placed beside the spans' reset pins, and the
      configuration's comment is corrected.
===== ===================================================== ============================================

1.5 Review of the square outline
--------------------------------

The square outline of sections 7.1 and 7.2 of the specification (die 2,875
by 2,875 um, span 1,007.04 by 2,154.60 um) was checked before detailed
routing, against span runs 51 and 52 and the top of run 51, with release
1.0's build at the same stages as the reference. Run 51's span was stopped
in its global route. Run 52 is the same outline with the channel boxes
across the strip, through global route. The top was built through global
route on span views written from run 51's clock-tree database, whose die
and pins are those of run 52. Timing figures come from OpenSTA sessions of
one corner each, with placement parasitics at the clock tree and global
route parasitics after global route. The following table gives the
findings.

===== ======================================= ======== ======================================= ==========================
No.   Failing case                            Severity Fix proposed                            Covering test or run
===== ======================================= ======== ======================================= ==========================
S1    In run 51 the span's global route did   serious  Taken while this review ran (commit     Run 52  global route
      not converge. Its first round ran all            3360857). Each channel's box runs       (done) and detailed route
      29 extra iterations, with a total                across the strip, so a cell moved into  (open)
      overflow of 1,119, 777 and 5,879 at              its channel keeps its x. In run 52 ,
      iterations 5, 20 and 25, dropped the             154 nets cross x 717 um in the lane
      NDR of a clock net and began again, and          channel, ``lane_sum[36]`` reads +0.670
      the build was stopped in the second              ns at the clock tree, the repair after
      round. Release 1.0 had 21 at iteration           the tree ends at +0.150 ns, and global
      5 and none after 5 iterations. At                route ends with no overflow after 6
      iteration 20, 452 of the lane channel's          extra iterations.
      569 of horizontal overflow lay at x 700
      to 750 um, where the lane channel meets
      the strip. After global placement the
      lane cells had been clamped to the SRAM
      width, so the lane rows at x 650 to 775
      um were 0.83 to 0.97 full (release 1.0,
      0.44 to 0.75) and 730 nets had pins on
      both sides of x 717 um in the lane
      channel (release 1.0, 199). The lane
      sums became wire-bound.
      ``lane_sum[36]`` read -1.082 ns at the
      clock tree with 3.77 ns of wire load,
      against +0.508 ns and 2.39 ns in
      release 1.0, and the repair after the
      tree ended at -0.961 ns on 29 endpoints
      (release 1.0, +0.203 ns).
S2    After global route of run 52 the        minor    None to the ctrl channel, whose paths   Run 52  ECO rounds and the
      repair ends at -0.344 ns with 79                 release 1.0 closed in its ECO from      span's sign-off setup
      failing endpoints and -6.1 ns of                 similar figures. If the lane sums are   (open)
      endpoint TNS (release 1.0 at the same            still the worst after the ECO, the lane
      stage, -0.573 ns on 28 endpoints and             channel's part of the strip is narrowed
      -5.5 ns). The worst paths are the lane           by a soft blockage east of about x 850
      sums (``lane_sum[38]`` -0.329 ns,                um, and the rows that this takes are
      release 1.0 -0.406 ns), the timing               given back from the eq channel (S3).
      loop's accumulator (-0.321 ns, release
      1.0 -0.573 ns), the rate converter's
      multiplicand (-0.333 ns, release 1.0
      -0.118 ns) and the transmitter's
      ``feedback_sum[32]`` (-0.136 ns,
      release 1.0 +0.194 ns). Each carries
      2.0 to 3.3 ns of wire load, since
      without wire load their slack is +1.7
      to +3.2 ns, so they are wire-bound, as
      in release 1.0. The transmitter's path
      spans y 206 to 988 um of the ctrl
      channel with 1,534 um between its
      cells, and its wire load grew by 0.54
      ns. The lane paths run from x 504 to
      892 um across the strip's edge, and
      lane 0's registers spread over x 216 to
      828 um (release 1.0, 340 to 716 um).
      The history paths are unchanged
      (``u_hist`` to its read registers +2.13
      ns, release 1.0 +2.17 ns).
S3    Section 7.1 of the specification gives  minor    Section 7.1 states the placed densities Specification, section 7.1
      a density of 0.549 over the channels,            and release 1.0's growth. The same      (open)
      from a budget of 668,723 um2 that                column follows from the measured growth
      allows 1.18 for the clock tree and               of 1.29 at the density that release
      repair. The clock-tree database of run           1.0's ctrl channel was routed at
      52 already holds 714,625 um2 of cells            (0.655), which gives 1,116 um of rows
      (1.26 times the synthesized sum of               and the same column one row shorter, so
      566,715 um2), and release 1.0 ended at           the plan's two constants can be set to
      729,080 um2 (1.29 times). Placed, the            those figures. Rows that S2 may need
      ctrl channel is 0.62 full, the lane              come from the eq channel.
      channel 0.58 (0.66 west of the strip)
      and the eq channel 0.25. With release
      1.0's final area the plan's own rule
      asks for 1,218.3 um of rows, and the
      column (2,241.54 um of core) would miss
      the 2,162.16 um that the square core
      allows by 79.4 um. The four spare rows
      thus rest on a growth that release 1.0
      did not show. The eq channel's 140 um
      minimum gives it 95 um of rows above
      its share, and only 23 nets cross the
      strip's edge there.
S4    Section 7.2 gives 18.90 and 18.50 um of minor    The table of section 7.2 gives 18.90 um Specification, section 7.2
      core above and below each span. Both             for both.                               (open)
      are 18.90 um (span from y 359.10 to
      2,513.70 um, core from 340.20 to
      2,532.60 um), and two full-width rows
      (7.56 um) lie outside the 10 um halo on
      each side. Each band has 18,180 um2 of
      rows, against 47,748 um2 (north) and
      55,328 um2 (south) in release 1.0.
S5    The top's timing into the spans was set minor    The top's clock-tree stage (delay       Top run on run 52 's final
      on views written from the span's                 chain, DAC tap, and the chains of       views, own-flat-timing
      clock-tree database. On them the top's           clk_ring and clk_conv) runs again on    (open)
      delay chain takes 7 buffers (worst hold          the span's final views before the top
      into the spans -0.822 ns before it),             is routed in detail, and the flat
      against 1 buffer (-0.131 ns) in release          timing across the span edges is read on
      1.0, and it puts clk_core's registers            that top (release 1.0, +0.189 ns of
      at 3.535 ns instead of 3.083 ns (slow).          hold).
      After global route the worst hold into
      the spans is +0.211 ns on the inner
      edge and +0.594 ns on the outer edge at
      the fast corner (release 1.0, +0.340
      and +0.982 ns), and ``rst_n`` meets
      setup by +0.660 ns (release 1.0, +1.320
      ns). The views cause this, not the
      outline. The clock-tree view's
      ``clk_core`` reaches the registers 1.35
      to 1.39 ns after the pin at the fast
      corner (release 1.0's final view, 1.06
      to 1.11 ns) and asks 1.650 ns of setup
      at ``rst_n`` (0.738 ns), while both
      clock-tree databases read the same tree
      (least latency 1.32 ns, ADC input
      registers at 1.37 to 1.40 ns). The
      inner-edge pins move 19.7 to 135.2 um
      south (median 76.9 um) and their pitch
      falls from 10.27 to 9.03 um. The
      figures above already include that
      move.
S6    One row of the span, ``ROW_567_2`` (x   minor    The strip box beside ``u_tap[0]`` in    Floorplan check, no row in
      747.84 to 1,002.24 um, y 2,147.04 to             ``span_plan.py`` runs to the core's top the strip beside an SRAM
      2,150.82 um), is left in the strip               edge, so that the row is cut like the   (open)
      beside ``u_tap[0]``. The strip box               others.
      there ends at the SRAM's top edge
      (2,147.93 um), 2.89 um below the core's
      edge, so the row is not cut. It carries
      both rails and 20 via stacks to the
      TopMetal1 stripes. One VDD stack (x
      954.11 to 958.09 um) lies about 6 um
      below the ``clk_core`` pin, across its
      Metal2 track. No cell is placed in the
      row.
===== ======================================= ======== ======================================= ==========================

The following table gives the parts of the outline that were checked and
held.

==================== ================================================== ==============================
Item                 Figure                                             Where read
==================== ================================================== ==============================
Outline              Die 2,875 by 2,875 um, 8,265,625 um2, 4,375 um2    top floorplan, run 51
                     under the goal. Core 2,194.56 by 2,192.40 um.
                     Strips 39.84 um and centre 100.80 um, span A at x
                     380.16 um and span B at 1,488.00 um.
Plan rule            668,723 um2 at 0.60 over 997.44 um gives 1,117.4   span plan, run 51
                     um of rows, channels of 888.30, 181.44 and 272.16
                     um, a core of 2,147.04 um and 15.12 um to spare.
Flat utilization     About 52.29% with release 1.0's final cell areas,  run 52  and release 1.0,
                     each span 718 um2 larger (its global-route         global route
                     figure). That is 13,800 um2 above 52% and 34,300
                     um2 below 53%.
Bands                45 and 38 nets cross the south bands and 3 and 6   top, global route
                     the north bands (release 1.0, 46, 42, 2 and 2).
                     They are clock-tree nets, pad fan-out trees, reset
                     stages, scan ends and repeated long wires. From
                     the pad ring to the span's edge (39.1 um) Metal3
                     and Metal5 give about 186 horizontal tracks.
                     Global route of the top ends with no overflow.
AFE strips           64,121 um2 of rows in each strip hold 9,751 and    top, global route
                     10,133 um2 of cells (0.15 and 0.16), every AFE
                     cell inside its strip. At most 65 nets cross a
                     horizontal cut of a strip on Metal2 and Metal4,
                     against about 166 tracks.
Span pins            94 inner-edge pins at span y 168.0 to 1,007.6 um   span LEF, run 51  and release
                     (release 1.0, 168.8 to 1,123.9 um), 34 outer-edge  1.0
                     pins, ``clk_core`` and ``rst_n`` 49.9 and 19.7 um
                     from the inner corner.
SRAM crossings       205, 201 and 201 nets cross ``u_eq``, ``u_hist``   run 52 and release 1.0, clock
                     and ``u_tap[1]`` (release 1.0, 204, 200 and 200),  tree
                     beside a strip 1.74 times as wide.
Top grid             TopMetal1 VSS at x 351.92 um in strip A and VDD at top floorplan, run 51
                     2,506.52 um in strip B, one net in each strip
                     (release 1.0 had both nets in strip A and VSS in
                     strip B). The other net's rails reach the ring,
                     and every shape of both nets is connected.
Top static drop      7.52 mV (VSS) and 7.75 mV (VDD) against 8.15 and   top, global route, both
                     7.61 mV for release 1.0's outline, scaled to       outlines
                     sign-off about 8.7 mV (0.72%) and 7.9 mV (0.66%),
                     0.90% and 0.83% at 1.25 times the load. Strip A's
                     VDD reads 5.46 mV and strip B's VSS 6.47 mV.
Clocks in the strips clk_conv at most 96 ps of slew (typical) in the    top, global route
                     strips (release 1.0, 103 ps), clk_core at most 42
                     ps and the DAC clocks at most 40 ps. The 7 chain
                     buffers sit in the north band above span A, and
                     the span gates 68 and 64 um from the span pins.
DAC clocks           The dividers take tap 0 of the chain with one      top clock tree, run 51
                     delay buffer ahead of both DAC branches. They are
                     clocked at 2.647 ns (floor 2.335 ns) and the DAC
                     registers at 4.113 ns, 0.58 ns after clk_core's
                     registers (release 1.0, 0.96 ns), at the slow
                     corner.
Span clock pins      648 and 636 ps of slew at the typical corner,      top, global route
                     against 476 and 472 ps in release 1.0, from the
                     clock-tree view's 143 fF pin (release 1.0, 102
                     fF). This is release 1.0's O4, which its ECO
                     repaired.
Span global route    No overflow after 6 extra iterations, 3,141,446 um run 52 
                     of wire (release 1.0, 5 iterations and 3,157,632
                     um).
==================== ================================================== ==============================

The top's drop was solved with the power-grid analysis of OpenROAD on the
global-route databases of both outlines, with each span at its sign-off
power (38.54 mW), 1.9 uW for each top cell, the kit's sheet and via
resistances, and each net fed at its five supply bond pads. Release 1.0's
sign-off read 9.40 mV (VSS) and 7.79 mV (VDD) on its final database, and the
table scales those by the ratio of the two outlines. Of the five VSS pads,
four lie on the south half of the die (west and east pads at y 389 um, south
pads at x 501 and 2,293 um) and one on the north edge at x 2,044 um. The
worst points on both outlines lie in the spans and the centre channel at
mid-height, not in the strips, and on the square die they read 8% less on
VSS and 2% more on VDD. Wire load on a path is its setup slack without wire
resistance and capacitance less its slack with them, in two sessions of the
same database.

The following were not checked. No database is routed in detail, so track
use in the bands and the strips, the antenna repair and the DRC of the new
outline are not known. The top was not rebuilt on run 52's views, so its
figures are those of run 51's span views, whose die and pins are the same.
The spans' own drop was not solved again for the wider column. The density
rules of the fill (GFil.g, AFil.g2), the seal ring and the pad ring's
spacing were not checked on the new die. The flat utilization is an estimate
from release 1.0's final areas.

The databases read were those of run 51 (``4_cts.odb`` and congestion
reports), run 52 (``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb``), the top of run 51 (``2_floorplan.odb``,
``5_1_grt.odb``, ``route.guide``) and release 1.0's databases, views and
sign-off at the same stages. The scripts are in the ``scripts`` folder
beside this file.

The following table gives how each finding was answered. Runs 52 and 53
built the square die with release 1.0's RTL, run 53 from a clean clone.

===== ===================================================== ============================================
No.   Change made                                           Cover
===== ===================================================== ============================================
S1    The channel boxes run across the strip to the core's  Runs 52 and 53 global route: no overflow,
      east edge (commit 3360857).                           repair -0.344 ns; detailed route with no
                                                            violation in 108 and 67 minutes
S2    None before the ECO, whose rounds closed release      Runs 52 and 53: ECO +0.227 ns, span
      1.0's span from -0.573 ns at global route.            sign-off setup +0.231 ns
S3    Section 7.1 of the specification states the placed    Specification, section 7.1
      densities, the growth that release 1.0 reached and
      the margin that the column keeps at that growth.
S4    The table of section 7.2 gives 18.90 um for both.     Specification, section 7.2
S5    None. ``make signoff`` builds the top's clock tree    Run 53: hold into the spans +0.115 ns
      on the span's final views.                            after the clock stage; flat timing across
                                                            the spans' edges setup +0.259 ns, hold
                                                            +0.141 ns
S6    None in run 52. No cell is placed in the row, and     Runs 52 and 53: detailed route with no
      the detailed route shows whether its via stacks       violation, span DRC pass
      hinder the clock pin's wiring.
O3    Superseded. Section 7.2 of the specification now      Specification, section 7.2
      derives the square outline and explains why the
      comparison of O3 did not hold.
===== ===================================================== ============================================
