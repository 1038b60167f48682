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
      while the far end was silent, and the            lies outside 8,192 to 24,576 in         test of the training gate
      2-PAM slicer decided on residual echo            magnitude gives no FFE or DFE update,   at ADC latencies of 33 and
      with errors near 16,384. The DFE drove           and timing recovery still takes it. A   54 cycles
      itself into a self-sustained +-16,384            far end whose level at the slicer is
      sequence, and at some ADC latencies the          more than 50% off nominal never trains.
      receiver ran at twice the model's
      slicer error in data mode. Span B of
      test=reset_adc failed from triplet 382,
      and the model at 33 and 54 cycles made
      thousands of triplet errors.
===== ======================================= ======== ======================================= ==========================

