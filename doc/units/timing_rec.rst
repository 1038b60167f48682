================================
3.5.1 Timing recovery arithmetic
================================

``timing_rec`` resamples the echo-cancelled samples ``ec_sample``, which
arrive once per 112-cycle input slot on the local half-symbol grid, onto
the far end's half-symbol grid. A cubic interpolator of the same form as
the rate converter's Farrow (section 3.3) is steered by a numerically
controlled oscillator (NCO), and a Mueller-Muller timing error detector on
the slicer output closes a proportional-integral loop around it. Every
output sample goes to the four-entry sample queue in front of ``ffe``.

3.5.1.1 Interpolator
--------------------

The interpolator holds the last four input samples a, b, c and d (d the
newest). The output instant lies between b and c at the fraction m
(12 bits, 0 to 4095 in units of 1/4096 input period). With the terms of
section 3.3

* t3 = -a + 3b - 3c + d
* t2 = 3a - 6b + 3c
* t1 = -2a - 3b + 6c - d
* h = t3, then h = t2 + asr(h m, 12), then h = t1 + asr(h m, 12), then
  h = 6b + asr(h m, 12)
* tr_sample = sat_16(rnd(10923 h, 16))

The four window registers are reset to 0. No intermediate value
saturates or wraps, because h stays within 22 bits for any 16-bit input.

3.5.1.2 NCO
-----------

The NCO holds the registers given in the following table, with their
reset values.

=============== ====== ==================== ===============================
Register        Width  Format               Reset
=============== ====== ==================== ===============================
phase           26     unsigned, 2.24       0
freq            32     unsigned, 8.24       0x0100_0000 (one input period)
holdover_sum    25     signed, 2^8 times    0
                       the offset of freq
half            1      toggles per output   0
=============== ====== ==================== ===============================

``phase`` is the time of the next output instant after sample b of the
current window, in input periods. ``freq`` is the output period in input
periods and is the ``timing_freq`` output. It is held as its 17-bit offset
from 0x0100_0000. A far end that is fast gives
freq below 0x0100_0000 (about -16,777 per 1000 ppm). The loop keeps freq
within 0x0100_0000 +- 2^15 (+-1953 ppm).

The following steps are taken for every input sample.

1. The window shifts by one and takes ``ec_sample`` as d.
2. While phase < 2^24, an output is made at m = phase[23:12] with
   tr_half = half, then phase = phase + advance and half is inverted.
3. phase = phase - 2^24.

The advance after an output is freq, except after an on-time output
(tr_half = 0), where the loop is updated first (section 3.5.1.4) and the
advance is the new freq plus the loop's kick. Because the advance stays
between 0.93 and 1.07 input periods, a slot gives zero, one or two
outputs.

3.5.1.3 Timing error detector
-----------------------------

For each far-end symbol m, ``dfe_slicer`` sends the slicer input
v[m] = ``ted_value`` and the decision ``ted_decision``. Every decision is
an odd multiple of 2048 (+-16384 in training), so the detector uses the
decision in units of 2048, o[m] = asr(ted_decision, 11), an odd integer
from -15 to 15. The detector output is

   tau[m] = asr(v[m] o[m-1] - v[m-1] o[m], 3)

which is 18 bits wide. In training this is v[m] d[m-1] - v[m-1] d[m] in
FFE output units with d = +-1. The registers that hold v[m-1] and o[m-1]
are reset to 0.

3.5.1.4 Loop filter
-------------------

The detector output of symbol m is applied at the on-time output that
starts far-end symbol m + 3 in ``ffe`` (the count of on-time outputs since
reset, with symbol 0 started by on-time output 0). This fixed distance
makes the loop independent of the equalizer's cycle schedule. It is
implemented as a queue of detector outputs that holds three empty entries
after reset, gets one entry per ``ted_valid`` and gives one entry at each
on-time output. An entry is empty when ``ec_fresh`` was 0 at its
``ted_valid``, so the loop is held while the input is not fresh. At an
on-time output with a non-empty entry tau

* freq = min(max(freq + asr(tau 2^4, loop_ki), 2^24 - 2^15), 2^24 + 2^15)
* kick = min(max(asr(tau 2^9, loop_kp), -2^20), 2^20)
* advance = freq + kick
* holdover_sum = holdover_sum + (freq - 2^24) - asr(holdover_sum, 8),
  with the new freq

With an empty entry the advance is freq, and freq then becomes
2^24 + asr(holdover_sum, 8), the holdover. The holdover is the average of
the tracked freq over about 256 symbols, so the NCO runs through an input
that is not fresh, such as an ADC receiver reset, at that average and not
at the last value of the loop. The loop resumes from the holdover with the
first non-empty entry.

The holdover is needed because the loop can still be far from its final
frequency when the input stops. A span that enters data mode a few
symbols after its far end decides those data symbols as training symbols,
and in the testbench's data case this moves freq by about 400 ppm, which
the loop takes 200 to 300 symbols to remove. An NCO held at such a value
for 300 symbols ends about 0.1 input period off the far end's phase, and
the decision-directed loop then does not pull back to it. The average
moves by only a fraction of such a step.

The loop gains follow from the detector slope. A far end of cursor
amplitude 16384 (FFE output units) gives a slope of about 2^-10 of tau per
unit of phase (2^-24 input period). With the reset values of the LOOP
register (loop_kp = 4, loop_ki = 6) the proportional gain per symbol is
about 2^-5 and the integral gain about 2^-12, which is close to critical
damping with a loop delay of about 5 symbols.

3.5.1.5 Acquisition
-------------------

The following table gives the acquisition of the receive chain (this unit,
``ffe`` and ``dfe_slicer`` with the step sizes of section 3.6.1) from a
cold start in training, from the acquisition run (acq) of the working
model, which the RTL matches sample for sample in the unit tests of
section 3.6.1.9. Each case has 8,000 input slots. The far end
sends 2-PAM at +-4096 ADC counts through a raised-cosine pulse (roll-off
0.5) with post-cursors 0.3, 0.12 and -0.04, a pre-cursor of 0.05 and white
noise of 30 counts, at four starting phases per rate offset. The error is
the slicer error in level units (2048 FFE output units).

=========== ================== ================== ==================
Offset      Error, symbols     Error, symbols     freq after 4000
            250 to 500         750 to 1000        symbols
=========== ================== ================== ==================
0 ppm       0.64 to 1.30       0.17 to 0.40       -32 to +15 ppm
+1000 ppm   0.65 to 0.84       0.20 to 0.31       -1039 to -980 ppm
-1000 ppm   0.66 to 1.16       0.21 to 0.39       +962 to +1066 ppm
=========== ================== ================== ==================

In every case the decisions are free of error after the first 200
symbols (at most 31 errors before, while the sample line fills and the
loop pulls in), and the error is at most 0.21 level units over symbols
1,250 to 1,500, within the 3,000 symbols asked of the chain. The same run
gives 0.06 to 0.16 level units over symbols 2,750 to 3,000.

3.5.1.6 Datapath and schedule
-----------------------------

The interpolator has one 23 x 5 signed multiply-accumulate with a 28-bit
accumulator, and each output is 30 steps of it. A term step adds one window
sample times its weight (-6 to 6) while the window rotates by one, so four
term steps add t3, t2, t1 or 6b and leave the window in place. A digit step
adds h times four bits of m, least significant first, and shifts the sum
right by 4 with the result rounded down, so three digit steps give exactly
asr(h m, 12). The 1/6 scaling is four digit steps on 10923 = 0x2AAB with
the accumulator preset to 2^15, which gives rnd(10923 h, 16). The following
table gives the steps of one output.

======== ===================================================================
Steps    Operation
======== ===================================================================
0 to 3   h = t3
4 to 10  h = t2 + asr(h m, 12)
11 to 17 h = t1 + asr(h m, 12)
18 to 24 h = 6b + asr(h m, 12)
25 to 28 rnd(10923 h, 16)
29       saturation, NCO and holdover step, ``tr_valid`` in the next cycle
======== ===================================================================

The following table gives the cycles after ``ec_valid`` (cycle 0), from
the unit test trace of run train_p1000.

======== ===================================================================
Cycle    Step
======== ===================================================================
1        phase tested
2 to 31  first output, with the queue entry taken in cycle 2, the loop
         update in cycles 3 and 4 and the NCO step in cycle 31
32       ``tr_valid``, and phase tested again
33 to 62 second output, when phase is still below 2^24, with ``tr_valid``
         in cycle 63
======== ===================================================================

Both outputs of a slot are made by cycle 63, so the slot ends idle before
the next ``ec_valid``. The unit asserts that no sample arrives while it
interpolates.

The detector forms v[m] o[m-1] - v[m-1] o[m] in ten add steps on one
21-bit adder, most significant bit of o first, and its output enters the
queue of section 3.5.1.4 eleven cycles after ``ted_valid``. It reads
``ted_value`` and ``ted_decision`` in all ten steps, which relies on the
slicer holding them until the next symbol.

3.5.1.7 Ports
-------------

The following table gives the ports of ``timing_rec`` beyond the clock and
reset.

=============== ====== ===== ===============================================
Port            Width  Dir   Function
=============== ====== ===== ===============================================
ec_sample       16     in    Echo-cancelled sample
ec_valid        1      in    Sample strobe, one per slot
ec_fresh        1      in    Sample is fresh, NCO at the holdover while 0
loop_kp         4      in    Proportional shift
loop_ki         4      in    Integral shift
ted_value       16     in    Slicer input of the decided symbol
ted_decision    16     in    Decision level of the decided symbol
ted_valid       1      in    Detector strobe
tr_sample       16     out   Output sample
tr_valid        1      out   Output strobe
tr_half         1      out   0 on time, 1 between symbols
timing_freq     32     out   freq
=============== ====== ===== ===============================================
