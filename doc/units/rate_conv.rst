==================================
3.3.1 Rate Converter and Fill Loop
==================================

``rate_conv`` writes every ADC sample into ``u_rcbuf``, and once per slot
interpolates the received signal at the read position pos with the cubic
Farrow structure of section 3.3. A PI loop steers the frequency word f so
that pos stays 3.5 samples behind the write position. The unit is idle and
touches neither port while ``mode`` is 0, so it behaves the same whether
``span_ctrl`` stops its clock or not.

3.3.1.1 Number formats
----------------------

The following table gives the registers that a model must keep.

=============== ====== ========================================================
Register        Bits   Format
=============== ====== ========================================================
w               8      write address, the count of completed writes modulo 256
w_frac          24     fraction of the write position, nonzero only after a
                       hold has started and before the first new write
elapsed         8      core cycles since w last moved, saturating at 56, or
                       at 255 from a hold to the first sample after it, 0
                       after reset and in every cycle whose mode is idle
pos             32     read position, 8.24 unsigned modulo 2^32, 0 after reset
f               32     frequency word, 8.24, 33,209,274 after reset
D               27     loop integrator in units of 2^-32 sample per slot,
                       0 after reset, kept through idle
first_new       8      address of the first sample after the last start or
                       hold
fresh           1      r contains only new samples
stalled         1      elapsed was at its limit of 56 when E was formed
due             1      a recenter on a stalled E is still to be finished,
                       0 after reset, in idle and while held
=============== ====== ========================================================

The Farrow values are a, b, c, d (16 bits), a term register of 20 bits,
h (24 bits) and an accumulator of 25 bits. The term register builds t3,
t2, t1 and 6 b in turn, which are all below 12 times 2^15 in magnitude.
Each Horner pass takes the bits of m from the least significant one and
halves the accumulator after each add, which leaves floor(h m / 2^12)
after 12 bits, and the pass result is t + asr(h m, 12) modulo 2^24. The
last pass starts at 2^15, takes the 14 bits of 10923 and is followed by
two more halvings, so r = sat_16(asr(10923 h + 2^15, 16)) exactly as in
section 3.3. No sum can overflow for any 24-bit h.

The unit keeps elapsed as the product 4,633 elapsed, in units of 2^-18
sample (21 bits), so W is formed without a multiplier.

3.3.1.2 Sample writes and the write position
--------------------------------------------

A sample with ``adc_valid`` in cycle t, while ``mode`` is not 0, is written
in cycle t + 1 to address w (to the resume address after a hold, section
3.3.1.5). At the end of that cycle w becomes the written address plus 1,
w_frac becomes 0 and ``elapsed`` clears. The write position used by the
loop is

   W = {w, w_frac} + 296,512 elapsed   (modulo 2^32)

where 296,512 is 2^24 times 2.048 MHz over 115.88 MHz, the fraction of a
sample per core cycle. The elapsed term makes the measurement smooth to
1/57 of a sample, so the loop sees no sawtooth from the integer write
address.

Outside a hold elapsed saturates at 56 cycles, one cycle below the longest
regular interval between writes, so W stays below w + 1 even when a
sample goes missing. While ``adc_hold`` is high, and from then until the
first sample after the hold is written, the limit is 255 so that W keeps
time through the hold (section 3.3.1.5).

3.3.1.3 Slot schedule
---------------------

The slot cycle c is ``symbol_cycle`` modulo 112. The following table gives
the steps of each slot in which ``mode`` is not 0.

========== ===================================================================
Slot cycle Step
========== ===================================================================
0          lag error E = W - pos - 3.5 (0x03800000), signed 32-bit, and
           stalled
1          start or recenter of pos, loop decision, new f
2          i = pos[31:24], m = pos[23:12], freshness check
2 to 36    E shifted right 5 + 2 s places for the D update
3          w.w_frac = w.w_frac + f while held
3 to 6     ``u_rcbuf`` port A reads of i - 1, i, i + 1, i + 2
4          pos = pos + f
5 to 10    t3 formed from the read data of cycles 5 to 8
10 to 63   Horner passes, one multiplier bit per cycle
11 to 17   t2 formed, added to the first pass result in cycle 23
24 to 30   t1 formed, added to the second pass result in cycle 36
37 to 39   6 b formed, added to the third pass result in cycle 49
40         D update of the track step
65         ``rc_sample``, ``rc_fresh`` and the one-cycle ``rc_valid``
========== ===================================================================

``rc_freq`` is f, which changes in slot cycle 2. One 32-bit adder serves
slot cycles 0, 1, 3 and 4, and one 24-bit adder builds every Farrow term.

3.3.1.4 Fill loop
-----------------

With s = ``rc_shift``, the loop in slot cycle 1 does exactly one of the
following, in this order of priority.

1. Start. In the first slot after reset or after idle, pos = pos + E, which
   puts pos 3.5 samples behind W. first_new = w and fresh = 0. When a
   resume write falls in the cycle of the start, first_new takes w of that
   cycle, not the resume address.
2. Hold. While ``adc_hold`` is high, f = F0 + asr(D, 8), with F0 the
   nominal 33,209,274, and D is unchanged.
3. Recenter. If E is outside -0.5 <= E < 0.5 (-2^23 to 2^23 - 1), or if
   due is 1 and stalled is 0, pos = pos + E and f = F0 + asr(D, 8), D
   unchanged. This step is taken whether or not the output is fresh.
4. Track. If fresh and E is inside that window,
   f = F0 + asr(D, 8) + rnd(E, 6 + s) and D = D + rnd(E, 6 + 2 s), with D
   then limited to +-2^25.
5. Otherwise (not fresh, E inside the window), f = F0 + asr(D, 8).

After the decision, due becomes 1 when stalled is 1 and the slot has
recentered or due was already 1, and 0 otherwise.

f takes its new value at the end of slot cycle 1. The D update of the
track step uses the E and s of slot cycle 1 and is made in slot cycle 40,
so D is ready for the next slot. rnd(E, 6 + 2 s) is formed from E shifted
right 5 + 2 s places, y, as asr(y, 1) plus the low bit of y.

The track step is a PI loop with a proportional gain P = 2^-(6+s) and an
integral gain of P^2 / 4 per slot, which places both closed-loop poles at
1 - P / 2, so the loop is critically damped and does not ring or hunt. With
s = 0 the time constant is 128 slots. The limit on D gives a lock range of
+-131,072 / 33,209,274, which is +-3,947 ppm. Results of the fill-loop
test are in section 3.3.1.7.

After the decision of a slot that lies outside a hold and outside the
wait for the first sample after it, pos is at most W - 3, either inside
the window or after a recenter. Because W then stays below w + 1 (section
3.3.1.2), the newest sample read at i + 2 is at or below w - 1, so a read
never reaches a word that is not yet written in this pass. When an ADC
sample goes missing, for example through a frame on the second, third or
fourth nibble, W stops at w + 0.99 until the next write. The lag then
falls by about one sample, and a recenter moves pos back by that amount,
so the lost sample costs only itself.

An E that is formed while W stands at w + 0.99 lacks the part of the delay
that has not yet passed. A frame restart that delays the stream by 0.75
samples, for example, can be measured as -0.57 in the last cycles of the
gap. The recenter on such an E keeps the reads behind w but leaves the
rest of the delay (-0.19 samples), which lies inside the window. The track
step would then pull f by about 1,500 ppm and take more than a hundred
slots to return, so the next slot with W moving again recenters once more,
by the rest of the delay, instead of tracking.

3.3.1.5 ADC receiver reset
--------------------------

While ``adc_hold`` is high, fresh is 0 and first_new follows w. In slot
cycle 3 of the first held slot, {w, w_frac} takes the value W and elapsed
clears. In slot cycle 3 of every later held slot, {w, w_frac} advances by
f, the same step as pos, and elapsed clears again. W therefore runs on at
the tracked sample rate through the hold, and the lag E is kept. The limit
of 56 applies until ``adc_hold`` rises, so W can lose the few cycles
between the 56th cycle after the last write and the rise, a small
fraction of a sample that the rounding of the resume address absorbs.

The first sample after the hold is written to the resume address
((W + 2^23) >> 24) - 1 modulo 256, with W taken in the cycle of its
``adc_valid``. Because a sample arrives when W reaches one more than its
address, the rounding absorbs up to half a sample of error in W. first_new
takes the resume address.

The chip reset ``rst_n`` counts as an ADC receiver hold, because
``adc_hold`` is high through it (Top Level, section 4.5.3) and the span's
input register passes it on in the first cycle after the release. The
first sample after the first activation following ``rst_n`` therefore goes
to the resume address. A span soft reset alone does not raise
``adc_hold``, and the first sample after it goes to w.

fresh becomes 1 in slot cycle 2 of the first slot in which
(i - 1 - first_new) modulo 256 is below 128 and the first sample after the
last hold has been written. The oldest of the four samples was then
written after the start or the hold, and four new samples are in the
interpolator. The loop does not track until then. ``echo_ctrl`` and
``ffe`` hold their adaptation while ``rc_fresh`` is 0, and timing recovery
runs at its holdover frequency (Timing Recovery Arithmetic, section
3.5.1.4).

In every slot whose ``rc_fresh`` is 0, ``rc_sample`` is 0. The words read
in such a slot were written before the hold or the start, and the decoder
would otherwise decode that signal a second time. The payload of the held
time is therefore lost, and none is sent twice. Because W and pos run on
at f through the hold, the samples interpolated after it lie on the time
grid of those before it, and the payload resumes at its old latency.

3.3.1.6 Idle
------------

In idle mode the unit does not write, read or produce ``rc_valid``, and
``span_ctrl`` may stop its clock. elapsed is held at 0, so the start puts
the newest sample read at w - 2. f and D are kept, so the loop starts again
near lock. Its clock must run in at least one cycle whose ``mode``
reads 0, which clears the start flag, so that the next active slot starts
the unit.

3.3.1.7 Verification
--------------------

The figures of this section were taken before the elapsed limit of
section 3.3.1.2, the recenter while not fresh and its second step after a
stalled E, the wait for the first sample after a hold and the zero output
of section 3.3.1.5 were added, and they have not been repeated on the
current RTL, except for the measurements below.

On the current RTL the adc_hold run of the top-level testbench was repeated
with a probe on span B's ``rc_sample`` and once more without the ADC
receiver resets. After the hold of 300 symbols the converter was fresh
again in the third slot after the first new sample, with no recenter, and
in the 230 fresh slots up to the second hold every ``rc_sample`` was within
4 counts of the run without a hold (160 of them equal). The lag E stayed
between -0.017 and +0.009 samples through both holds.

In the workload run of the same testbench, span B's frame restarts gave E
of -0.567 samples in the last slot of the gap, then a recenter by the rest
of -0.19 samples in the next slot. RC_FREQ read 20 symbols later is within
the testbench's 0.02% of nominal in both spans. With a single recenter it
read 33,179,615 in span A and 33,184,192 in span B (-893 and -755 ppm from
the nominal word). The probe traces of both spans in this run replay
through the model's rate converter with no difference in any slot.

The unit testbench runs ``rate_conv`` with ``u_rcbuf`` (kit SRAM model) on
Verilator 5.046 for 9,599 slots, with a sine of 12,000 counts at a sample
rate offset from nominal and a hold of 600 slots from slot 6,000. It checks
every ``rc_sample`` bit for bit against the arithmetic of section 3.3 on
the unit's own i and m, ``rc_valid`` in slot cycle 65, settling, recenters
and the lag after the hold. The following table gives the results. E is
the lag error of section 3.3.1.3 in samples, and settling is the first slot
after which E stays within 0.05.

======== ======== ======== ========== ========= ============ ==========
Offset   rc_shift Settled  Max E      Recenters E after hold Fresh
ppm               at slot  settled    settled                again
======== ======== ======== ========== ========= ============ ==========
+1000    0        368      0.0103     0         -0.0088      3 slots
-1000    0        345      0.0106     0         -0.0045      3 slots
-3500    0        580      0.0110     0         +0.0085      3 slots
+1000    1        981      0.0178     0         -0.0083      3 slots
======== ======== ======== ========== ========= ============ ==========

Every run had 0 mismatches. The lag after the hold stays inside the window,
so no recenter follows the hold. Not covered: offsets beyond the lock
range, rc_shift above 1, a stream that stops without ``adc_hold``, and
``rc_fresh`` around idle, which the span testbench must cover.

The serial-term RTL gave the same testbench output, line for line, as the
previous version with parallel coefficient adders. An equality testbench
runs both versions on shared inputs and compares every port in every
cycle. Its stimulus draws random episodes with offsets up to +-8,000 ppm,
holds, ``adc_valid`` pulses during holds, full-scale samples and read
data, ``rc_shift`` changes in any cycle, idle periods with
``symbol_cycle`` jumps, and resets. Twenty runs of 20,000,000 cycles had
0 mismatches over 3,554,830 outputs, of which 230,849 were saturated, and
64,905 slots with D at its limit. The arithmetic of the rework was proven
for every input value with Yosys SAT and ABC (resume address, D update,
proportional term inside the window, Farrow terms). The Horner passes
were simulated for every 24-bit h in the last pass and for every m with
16,392 values of h in the others, because a SAT proof of them did not
finish. A bounded check of the whole unit against the previous version
reached only 19 cycles from reset, so the sequencing is covered by
simulation alone.

The following table gives the size of the unit after Yosys
``synth -flatten`` and ABC with the typical Liberty of the kit.

=============================== ====== ==========
Version                         Cells  Flip-flops
=============================== ====== ==========
Parallel coefficient adders     4,792  427
Serial terms and shared adders  2,763  390
=============================== ====== ==========
