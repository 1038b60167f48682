=====================================
H2R Span Reference Model Datasheet
=====================================

1. Design
=========

The reference model is a Python package (``model/h2r``) that computes the
span datapath of the H2R with the integer arithmetic of the specification
and of the unit documents. It runs at sample and symbol level, not cycle by
cycle, and keeps the order of updates of the RTL schedule wherever that
order changes a result. The far-end transmitter and the line model in the
same package make the committed test vectors of ``tests/cases``.

The model needs Python 3.11 and numpy. The following table gives its
modules.

==================== ==========================================================
Module               Contents
==================== ==========================================================
``ops.py``           asr, rnd, sat, wrap and sgn of section 1.1 of the
                     specification
``rate_conv.py``     ADC buffer, cubic Farrow interpolator, fill loop
``echo.py``          Two lanes of 96 taps per phase with the delayed
                     sign-data update and the held last-tap sign
``timing_rec.py``    Interpolator to the far-end grid, NCO, Mueller-Muller
                     detector and PI loop
``ffe.py``           32-tap T/2 equalizer with delayed LMS update
``dfe_slicer.py``    96-tap training DFE, 2-PAM slicer with the training
                     gate, modulo slicer
``viterbi.py``       16-state decoder with modulo branch metrics, depth 16
``elastic_store.py`` Store states, slip rules and the discard after each entry
                     to data mode, on core cycle times
``tx_encoder.py``    PRBS, payload scrambler and descrambler, trellis
                     encoder, PAM16 mapper, precoder, span transmitter
``span.py``          One span's receiver and transmitter on ADC samples
``far_end.py``       Far-end transmitter, raised-cosine line, ADC sampling
                     and the DAC echo paths of section 3.3
==================== ==========================================================

2. Operation
============

2.1 Commands
------------

The following commands are run from the top of the repository. None of
them needs a build step.

========================================================= ======================
Command                                                   Result
========================================================= ======================
``python3 model/generate_vectors.py --out tests/cases``   Every case of section
                                                          4, in about 6 s
``python3 -m pytest -q model/tests``                      The tests of section
                                                          5, in about 28 s
``python3 model/receive.py --case data --span a``         The model receiver on
                                                          a committed case with
                                                          its echo and host
                                                          schedule, in about
                                                          10 s
``python3 model/replay_probe.py --receiver TRACE``        A span trace of the
                                                          long data run
                                                          replayed through the
                                                          model units, in about
                                                          3 s
``python3 model/activation.py``                           The activation sweep
                                                          of section 6.4, in
                                                          about 6 minutes
========================================================= ======================

``generate_vectors.py --case NAME`` rebuilds one case. The following table
gives the options of ``receive.py``.

============================== ===============================================
Option                         Meaning
============================== ===============================================
``--echo PATH``                Echo added to the ADC samples: ``case`` (the
                               DAC echo path of the case, the default),
                               ``none``, ``sparse`` (the stepped echo of
                               section 3.3) or ``pulse``
``--pulse A TAU``              Peak A and time constant TAU of the pulse
                               echo of section 3.3 (2000 and 2)
``--noise RMS``                White noise added to the ADC samples, in
                               counts rms (0)
``--schedule LIST``            MU and LOOP writes as ``symbol:mu:loop`` in
                               hex, in place of the case's schedule
``--sign-from-previous-sweep`` The last-tap sign register is loaded after
                               every sweep, the schedule that section 3.4 of
                               the specification warns against
``--local-fill``               The span's own transmitter sends fill in data
                               mode
``--hold-echo-data``           The echo update stops in data mode (a model
                               switch)
``--adc-latency L``            Core cycles from the ADC sample instant to
                               ``adc_valid`` (40, section 2.2)
``--no-training-gate``         The FFE and DFE adapt on every training
                               symbol, without the gate of section 2.3
``--no-ffe-gate``              The gate tests the slicer input u only,
                               not the FFE output q
``--settle S``                 Data symbols left out of the second error
                               count (2000)
============================== ===============================================

The span enters training at local symbol 0 and follows the host procedure
of section 2.3. In a case with data, MODE is set to data three local
symbols after the instant that lies ``mode_data_delay`` far-end symbols
past the arrival of the first data symbol. In data mode the span's own
transmitter sends a payload of its own PRBS (seed 0x1234), unless
``--local-fill`` makes it send fill.

2.2 Span schedule
-----------------

Symbol n of the span starts in core cycle 224 n. ``adc_valid`` of ADC
sample k is taken in core cycle floor(56.58 k + L). The ADC latency L is
40 unless ``--adc-latency`` sets it, which is close to the port timing of
the top level (five ``clk_conv`` edges from the first nibble to the
toggle, then the synchronizer and the boundary register). Other values of
L move the far-end signal on the local symbol grid (section 6.3). The
sample is written into ``u_rcbuf`` one cycle later. The fill loop measures
the write position in slot cycle 0, with the elapsed-cycle term counted
from that write and limited to 56 cycles. A recenter made on a lag taken
at that limit is finished in the next slot whose write position has
moved. A slot that is not fresh gives 0.

Within each slot the model runs the rate converter, the echo sweep and
timing recovery in that order. Every on-time output of timing recovery
starts a far-end symbol, which is swept by the FFE, sliced, decoded and
fed to the timing detector before the next input slot. A symbol whose
on-time sample comes from the slot 1 sweep starts in the next local
symbol, so it takes the mode and adaptation flags of that symbol, as the
RTL does. The transmit sample x[n+1] is made at the end of symbol n with
the mode of symbol n and is pushed into the precoder and echo histories
before the sweeps of symbol n + 1, as 0 when symbol n is idle. When symbol
n + 1 is idle, the sample made in symbol n is not sent, and it is replaced
by 0 in both histories and in the transmit samples, so the histories hold
the DAC samples.

The following updates are delayed, as in the RTL.

* The echo sweep of slot p at symbol n sums with the taps as read and
  writes back the update made from e_p[n-1]. The last tap of each lane
  takes its sign from a register loaded after the slot 1 sweep.
* The FFE and DFE sweeps of far-end symbol m sum with the taps as read and
  write back the update made from the error of symbol m - 1 and the line
  and decisions of that symbol. In training there is no update when
  symbol m - 1 failed the gate of section 2.3.
* The timing detector output of far-end symbol m is applied at on-time
  output m + 3. An output without a fresh detector output sets the NCO
  frequency to the holdover, the average of the tracked frequency.

Data-mode adaptation runs on data symbols s with s mod N = 0, counted from
the change to data mode. The Viterbi decoder decodes only in data mode and
is never restarted, so the first 16 triplets of data mode come from its
reset survivor memory, and after a return to data mode from the symbols
before the stop. The store model takes the span's mode changes
(``Span.mode_changes``), is held empty outside data mode and drops the
first 28 triplets after each entry to data mode.

2.3 Host procedure
------------------

The echo canceller must converge while the far end is silent. With the far
end present, its signal is the largest part of the echo error, and the
echo estimate takes a noise of about 2^((4.6 - MU_ECHO) / 2) times the
far-end rms. Only MU_ECHO 15 keeps that noise low enough for PAM16, and at
MU_ECHO 15 a tap converges with a time constant of 2^17 symbols. A least
squares estimate of 192 taps from t symbols would still leave an error of
about (192 / t)^0.5 times the far-end rms, so no MU schedule can train the
echo during far-end training within a few thousand symbols. Every case
therefore starts with a silent far end for ``quiet_symbols`` far-end
symbols, and the host runs the following schedule, counted in local
symbols from the entry to training.

============ ======== ======== ============================================
Local symbol MU       LOOP     Purpose
============ ======== ======== ============================================
0            0x0FFF   0x00FF   MODE written to training. Every step at 15,
                               timing loop shifts at 15
300          0x0FF6   0x00FF   MU_ECHO 6, echo converges on the silent line
1900         0x0CAF   0x0064   MU_ECHO 15 and the reset values of MU_FFE,
                               MU_DFE and LOOP before the far end starts
============ ======== ======== ============================================

The echo update waits 300 symbols because the training PRBS is strongly
correlated for its first few hundred bits after the all-ones seed. The
largest eigenvalue of the sample correlation of 192 taps over 512 symbols
is 10.3 times the signal power from bit 0 and 3.6 from bit 250, against
about 2.6 for random data. Adapting on that start drives every tap in the
same direction. In model runs on the data echo from symbol 0 the
echo-cancelled rms grew from 4,800 to 16,200 counts at MU_ECHO 8 and from
4,700 to 7,300 at MU_ECHO 10 before it came down. After the wait, MU_ECHO 6
converged with a time constant of about 330 symbols, and a change to
MU_ECHO 5 at symbol 700 made the residual grow again. The residual at the
end of the silent period is given in section 6.1. The timing loop shifts
at 15 keep the timing NCO nearly where it is while the line carries no
far-end signal, but MU_FFE and MU_DFE at 15 do not hold the FFE and DFE.
The training slicer decides on the residual echo, which puts the slicer
input near 0, with errors near 16,384, and at MU_DFE 15 each such error moves
every DFE tap by 8 FFE output units. The DFE feedback then takes over the
slicer input, and the decisions and taps lock into a self-sustained
+-16,384 sequence. The far end then trains for ``train_symbols`` symbols
with the reset values of the other steps, and MODE is written to data as
in section 2.1.

The model therefore applies the training gate of section 3.7 of the
specification, as the RTL does. A training symbol whose slicer input u
lies outside 8,192 <= abs(u) <= 24,576, or whose FFE output q lies within
-8,192 < q < 8,192, leaves no error for the next FFE and DFE sweeps, as
after reset, and timing recovery still takes it. With the test on u alone,
a few hundred updates on the residual echo can move u near a level, and
the DFE feedback then holds it there and locks the same sequence. The
test on q leaves the feedback out. The settings options
``training_gate=False`` and ``ffe_gate=False`` and the options
``--no-training-gate`` and ``--no-ffe-gate`` of ``receive.py`` switch off
the whole gate or its test on q. The following table gives the DFE taps
at the end of the silent period of the data case, in FFE output units, the
silent symbols that the gate rejected and the triplet errors counted as in
section 6.1. Each row is one run of ``python3 model/receive.py --case
data`` with the span, ADC latency and gate given, where gate off is
``--no-training-gate``, gate u is ``--no-ffe-gate`` and gate u, q is the
default. The pulse echo rows add ``--echo pulse --noise 30``.

==== ======= ===== ====== =============== ============ ============ ==========
Span Latency Echo  Gate   Sum of abs(D_k) Largest D_k  Symbols      Triplet
                                                       without      errors
                                                       update
==== ======= ===== ====== =============== ============ ============ ==========
A    40      case  off    18,731          552 (D_11)   0 of 1,999   0 of 10,963
A    40      case  u      3,325           162 (D_1)    1,575 of     0 of 10,963
                                                       1,999
A    40      case  u, q   3,195           149 (D_1)    1,579 of     0 of 10,963
                                                       1,999
B    54      case  off    26,363          1,943 (D_7)  0 of 2,000   9,351 of
                                                                    10,968
B    54      case  u      2,767           218 (D_1)    1,517 of     0 of 10,961
                                                       2,000
B    54      case  u, q   2,791           206 (D_1)    1,516 of     0 of 10,961
                                                       2,000
A    40      pulse u      7,693           262 (D_1)    1,702 of     0 of 10,963
                                                       1,999
A    40      pulse u, q   2,994           138 (D_1)    1,755 of     0 of 10,963
                                                       1,999
B    54      pulse u      7,345           237 (D_1)    1,710 of     0 of 10,961
                                                       2,000
B    54      pulse u, q   3,396           150 (D_1)    1,748 of     0 of 10,961
                                                       2,000
==== ======= ===== ====== =============== ============ ============ ==========

Without the gate the FFE and DFE enter far-end training with these
off-cursor taps, and at some ADC latencies the receiver keeps twice the
slicer error in data mode and fails (section 6.3). With the case echo the
test on q changes little. The pulse echo is smoother. With the test on u
alone its DFE ends the silent period above twice the sum of the case echo
in these runs, and reaches the self-sustained sequence in the runs of
sections 5 and 6.4. With both tests the DFE adapts on the silent line only
while the residual echo at the FFE output is large, early in the silent
period, and keeps those taps to its end. A far-end signal that reaches the
slicer more than 50% above or below the nominal 16,384 never passes the
gate, so the FFE and DFE never train on it.

The schedule leaves about 100 symbols between the last write and the
first far-end training symbol, so the entry to training can lag the first
ADC frame by up to that much. A later MU_ECHO write lets the far-end signal
into the echo taps at MU_ECHO 6 and spoils the convergence within a few
symbols.

3. Far End and Line
===================

3.1 Far-end transmitter
-----------------------

Each far end is silent for ``quiet_symbols`` symbols, sends 2-PAM training
from the PRBS of the specification with its own seed for
``train_symbols`` symbols, and then sends TC-PAM16 data of its own payload.
The payload comes from a second PRBS of the same polynomial with its own
seed, three bits per symbol with b2 first. The far end scrambles the
payload with its own scrambler, whose stored line bits are all 1 at its
first data symbol. The payload files hold the payload before scrambling.
The trellis encoder, the mapper and the precoder are those of the span
transmitter, so the precoder taps can be given per case (0 by default) and
the precoder history holds the training samples when data starts.

The span transmitter scrambles every data-mode triplet, fill included,
with a scrambler that is all ones after reset and holds its state outside
data mode. The receiver descrambles the Viterbi output with a descrambler
that starts from zero, so the first 16 triplets of data mode come from the
reset survivor memory and the next 8 from a descrambler that is not yet in
step.

3.2 Line and ADC
----------------

The far-end symbol rate is 517,321.43 baud x (1 + ppm 10^-6). Symbol k has
its main cursor at ADC time first_symbol_time + k T, in ADC samples. The
line response is a raised-cosine pulse (roll-off 0.5, truncated to +-8
symbols) with post-cursor taps at T/2 spacing, tap 0 being the cursor. The
ADC takes the line at exactly 2.048 MS/s. The signal is scaled to 512 ADC
counts per level unit (4 counts per transmit unit), so training peaks are
+-4096 counts at the cursor. Optional white noise is added, and every
sample is rounded half up and limited to 16 bits.

3.3 Echo path
-------------

The echo is not part of the vectors, because the testbench computes it
from the chip's own DAC output while it runs. The DAC word sequence w[m]
runs at the local half-symbol rate, with the two equal words of symbol n
at m = 2n and 2n + 1, and w[m] is the 12-bit transmit sample x of the word
(the word divided by 16). The echo path is

   y[m] = sum over j of g_j w[m - d_j]

   e(t) = sum over m of y[m] p((t - t0_m) / (T/2))

where d_j are integer delays in half-symbols, g_j are gains in ADC counts
per unit of x, T/2 is 112 core cycles (966.5 ns) and p is the raised-cosine
pulse of roll-off 0.5 on the T/2 grid, 1 at 0 and 0 outside +-4
half-symbols. The instant t0_m is the rising edge of ``dac_x_clk`` at which
the AFE samples the first nibble of word m, that is, the edge where
``dac_x_frame`` is sampled high. By section 4.4.2 of the top-level design
this edge is 36 core cycles after ``tx_sync`` of symbol n for the first
word and 148 cycles for the second, so t0_(m+1) - t0_m is exactly 112
cycles. The ADC sample of frame k carries sat_16(far sample + floor(e(t_k)
+ 0.5)), where t_k is the rising ``clk_conv`` edge at which the chip takes
the first nibble of frame k.

Every delay is at least 5. The pulse reaches 4 half-symbols ahead of its
centre and the last nibble of a word is sampled 84 cycles after t0_m, so
with d_j >= 5 every term of e(t) comes from a word that the AFE has fully
received at least 28 cycles before t, and the testbench can compute e(t)
from the pins alone. The model takes t0 of the word of symbol n at core
cycle 224 n + 34 and t_k at 56.58 k, which is 40 cycles before its
``adc_valid`` (section 2.2).

A word reaches the canceller taps two half-symbols after the delay d, so
in the model the echo of delay d lands on tap k = (d + 2) / 2 of both
phases when d is even. The output of the rate converter samples the pulse
0.07 half-symbols off its centre, so about 6% of each term falls on the
neighbouring half-symbol. The tail case uses d = 188 and 380, which put
the echo on taps 95 and 191 of both phases, the last tap of each lane.

The following table gives the echo of each case. The training peak
``echo_peak`` is taken over 3,000 symbols of the span's own training
sequence, and the data peak over the data symbols of a ``receive.py`` run
(section 6.1).

=========== ===================== ============================= ======== =========
Case        Delays (T/2)          Gains (counts per unit of x)  Training Data peak
                                                                peak
=========== ===================== ============================= ======== =========
workload    5, 6, 7, 8, 9         6, -2.5, 1.2, -0.6, 0.3       8,478
data        5, 6, 7, 8, 9, 10     6.5, -3, 1.5, -0.8, 0.4, -0.2 9,439    17,187
long        5, 6, 7, 8, 9, 10     6.5, -3, 1.5, -0.8, 0.4, -0.2 9,439    17,187
offset      6, 7, 8, 9, 10        5, -3, 1.6, -0.8, 0.4         7,233    13,391
tail        188, 380              0.6, -0.5                     1,594
=========== ===================== ============================= ======== =========

In data mode x reaches +-1920, so the echo peak is up to twice the
training peak. With the far-end signal the largest ADC sample was 24,812
counts, within the 16-bit range.

``receive.py --echo sparse`` adds the stepped echo that the testbench used
before, three delayed copies of the held DAC word (16 x) with gains 0.30,
0.05 and 0.03 at 1.0, 3.1 and 7.9 us. The Farrow output of a step depends
on where the step falls between two ADC samples, and that position drifts
with the ratio of the ADC and core clocks, so no fixed set of taps matches
it. With a silent far end more than 500 counts rms remain, against less
than 120 for a smooth path of the same size (``test_span.py``).

``receive.py --echo pulse`` and ``activation.py`` add a smooth echo of the
DAC words through the pulse (u / tau) e^(1 - u / tau), where u is the time
in symbols from t0_m less a delay of 1.2 symbols. Its peak A is given in
ADC counts for a symbol of full-scale x (2048), and each of the two words
of a symbol carries half of it. With A = 2000 and tau = 2 the training peak
is about 5,400 counts.

4. Test Cases
=============

4.1 Cases
---------

The following table gives the committed cases. Both far ends of a case
use the same channel and echo and differ in rate, seeds and cursor phase
(0.37 and 0.81 of an ADC sample for spans A and B). The symbol counts are
far-end symbols.

=========== ====== ======== ======= ======= ======= ===================== ========
Case        Quiet  Training Data    ppm A   ppm B   Channel taps (T/2)    Samples
=========== ====== ======== ======= ======= ======= ===================== ========
workload    2,000  20,000   0       +50     -50     1, 0.08, -0.04, 0.02  87,166
data        2,000  1,000    11,000  +50     -50     1, 0.08, -0.04, 0.02  55,493
long        2,000  1,000    16,000  -50     +50     1, 0.08, -0.04, 0.02  75,288
offset      2,000  1,000    11,000  +1000   -1000   1, 0.06, -0.03        55,544
tail        4,000  8,000    0       0       0       1, 0.05               47,569
=========== ====== ======== ======= ======= ======= ===================== ========

4.2 Files
---------

Each case folder contains ``far_a.hex`` and ``far_b.hex`` (one 16-bit ADC
sample per line, 4 hex digits), ``payload_a.hex`` and ``payload_b.hex``
(one triplet per line before scrambling, one hex digit) and ``case.txt``.
The hex files start with a ``//`` comment line that names the command.
The following table gives the keys of ``case.txt``. The key ``schedule``
appears once per host write.

====================== =========================================================
Key                    Value
====================== =========================================================
samples                Lines of data in each far_x.hex
ppm_a, ppm_b           Far-end rate offsets
quiet_symbols          Silent far-end symbols before training
train_symbols          Far-end training symbols
data_symbols           Far-end data symbols, the lines of each payload file
first_data_sample_x    ADC sample nearest to the cursor of the first data
                       symbol, -1 without data
first_data_time_x      The same instant in ADC samples with its fraction
first_symbol_time_x    Cursor instant of far-end symbol 0 (the first silent
                       symbol) in ADC samples
first_training_time_x  Cursor instant of the first training symbol
seed                   Case seed
train_seed_x           Far-end training PRBS seed
payload_seed_x         Far-end payload PRBS seed
isi                    Channel taps at T/2 spacing, cursor first
precoder_taps          Far-end precoder taps P_1 onwards, or 0
noise_rms              White noise in ADC counts
peak_x                 Largest absolute far-end sample
echo_delays            Delays d_j of the echo path in half-symbols (section 3.3)
echo_gains             Gains g_j in ADC counts per unit of x
echo_peak              Largest echo over 3,000 symbols of the span's training
schedule               Host write: local symbol from the entry to training,
                       MU value, LOOP value (section 2.3)
mode_data_delay        Far-end symbols from the arrival of the first data
                       symbol to the MODE write, -1 without data
generator              Command that made the case
description            Purpose of the case
====================== =========================================================

The following table gives the file sizes in bytes of the run
``python3 model/generate_vectors.py --out tests/cases``.

=========== ============ ============ ================ ================
Case        far_a.hex    far_b.hex    payload_a.hex    payload_b.hex
=========== ============ ============ ================ ================
workload    435,901      435,901      71               71
data        277,532      277,532      22,067           22,067
long        376,507      376,507      32,067           32,067
offset      277,789      277,789      22,069           22,069
tail        237,912      237,912      67               67
=========== ============ ============ ================ ================

5. Unit Tests
=============

The following table gives the tests of ``model/tests``. Each property is
also checked against a wrong variant that must fail, so that a test is
seen to reject a bad input.

========================== ====================================================
File                       Checks
========================== ====================================================
test_ops.py                asr, rnd, sat, wrap and sgn on edge values
test_trellis_viterbi.py    Successors and predecessors of the trellis, PRBS
                           period, error-free decoding of noiseless levels and
                           of levels shifted by whole 32-level periods and
                           folded, no triplet error at 900 counts of noise
                           where the slicer makes more than 20 errors
test_scrambler.py          The descrambler recovers every payload bit from
                           line bit 23 on from 23 start states, and one with
                           a wrong tap does not. All-zero payload gives a
                           line with 50 +- 3% positive samples and a mean
                           below 3% of the rms, and the same fill without
                           the scrambler gives only negative samples
test_precoder.py           The precoder with nonzero taps through the matching
                           post-cursor channel and the modulo slicer returns
                           every level, and the same channel without the
                           precoder does not
test_rate_conv.py          Farrow against cubic Lagrange within 1.5 LSB (a
                           linear interpolator fails), end points and
                           saturation, fill loop lock at -1000, 0 and
                           +1000 ppm with every read behind the writer, static
                           lag error beyond the integrator limit, output 0
                           before fresh, every fresh read behind the writer
                           with one sample in eight lost after lock and with
                           one lost before fresh, and pos moved back by no
                           more than the lost samples
test_echo.py               Convergence on a tail-only echo path (taps 94, 95,
                           190 and 191 of both phases), failure when the
                           last-tap sign is loaded after every sweep, no
                           update from a stale error
test_timing_rec.py         Outputs per slot for nominal, fast and slow far
                           ends, interpolation of a ramp
test_elastic_store.py      Inactive store, fill to center, underflow and
                           overflow slips, reader time-out, no stale triplet
                           after a stop of 20 symbols, and 25 stale triplets
                           from a store without the discard
test_span.py               Error-free payload through the whole receiver and
                           descrambler at MU_ECHO 15 and failure at MU_ECHO 8,
                           residual below 120 counts rms of a smooth DAC echo
                           and above 500 of the stepped echo on a silent line,
                           refusal of an echo delay within the pulse span, no
                           decision from before a stop of 20 symbols handed
                           out after the return, and 16 without the discard
test_training_gate.py      Span B of the data case, cut after 1,500 data
                           symbols, at ADC latencies of 33 and 54 cycles: no
                           triplet error and a data error below 600 rms with
                           the training gate, and above 900 rms with more
                           than 100 triplet errors without it. A silent line
                           with the pulse echo (A = 1500, tau = 2, 30 counts
                           rms of noise) up to symbol 1,900: a sum of
                           abs(D_k) below 8,192 with the gate, and within 256
                           of 16,384 with the test on u alone. The heavy
                           activation of section 6.4 with seed 1 and the
                           same echo: no triplet error and D_1 above 0.08
                           with the gate, and more than 300 triplet errors
                           with D_1 below 0 with the test on u alone
test_vectors.py            The tail case rebuilds byte for byte, and every
                           committed file follows the format of section 4.2
========================== ====================================================

The earlier run with a deliberate fault in one model file at a time (the
store dropping 9 triplets, a wrong Viterbi predecessor, a wrong trellis
state update, the fill loop sign, the timing NCO fraction, the last-tap
register phase, the modulo slicer level and the ADC rounding) was not
repeated after the scrambler and echo changes.

6. Results
==========

6.1 Receiver on the committed cases
-----------------------------------

The following table gives the model receiver on the committed vectors
with the echo of each case and the schedule of section 2.3. Each row is
one run of ``python3 model/receive.py --case CASE --span SPAN``. The
residual is the echo-cancelled rms over the last 100 local symbols before
the far-end signal arrives. The training errors are counted over the last
1,000 training symbols (all of them in data and offset), and the triplet
errors over every data triplet after the first 24 (16 from the reset
survivor memory and 8 while the descrambler falls into step).

=========== ==== ========= ========== ============ =========== =============
Case        Span Residual  Training   Far end      Slicer      Triplet
                 (counts)  errors     rate found   errors      errors
=========== ==== ========= ========== ============ =========== =============
workload    A    70.9      0 of 988   +55.7 ppm
workload    B    70.8      0 of 986   -43.4 ppm
data        A    78.3      0 of 1000  +50.9 ppm    1 of 10987  0 of 10963
data        B    78.2      0 of 1000  -49.7 ppm    2 of 10985  0 of 10961
long        A    78.2      0 of 1000  -49.8 ppm    1 of 15985  0 of 15961
long        B    78.2      0 of 1000  +52.1 ppm    1 of 15987  0 of 15963
offset      A    65.7      0 of 1000  +998.5 ppm   2 of 10999  0 of 10989
offset      B    65.9      0 of 1000  -999.6 ppm   2 of 10985  0 of 10961
tail        A    13.9      0 of 985   +1.9 ppm
tail        B    13.9      0 of 985   +1.6 ppm
=========== ==== ========= ========== ============ =========== =============

Every data triplet after the first 24 is decoded in both spans of both
data cases, and no counted training decision is wrong. In the offset case
the store of span A (far end at +1000 ppm) slipped once by overflow at
local symbol 11,433 and that of span B once by underflow at local symbol
10,490, with the other span reading from the change to data mode at the local rate.

With ``mode_data_delay`` at 2 instead of 4 (a run on the offset case,
span B, with the earlier vectors of 1,000 training symbols) one training
symbol was decoded in data mode and one triplet error followed 9 symbols
later.

6.2 Failing variants
--------------------

The following table gives runs that show what the schedule and the
scrambler are needed for. Each row is one run of
``python3 model/receive.py`` with the arguments given.

============================================================== =============
Arguments                                                      Result
============================================================== =============
``--case data --span a --schedule`` with MU_ECHO stepped from  9467 of 10921
8 to 15 over symbols 1,900 to 2,900                            triplet errors
``--case tail --span a --sign-from-previous-sweep``            583.8 counts
                                                               residual,
                                                               training error
                                                               rms 1031
``--case tail --span a``                                       13.9 counts,
                                                               rms 186
``--case data --span a --local-fill``                          0 of 10963
                                                               triplet errors
============================================================== =============

The first run trains the echo only during the 1,000 far-end training
symbols with a gear shift of MU_ECHO from 8 to 15. The timing loop settled
at -606 ppm against a far end at +50 ppm and nearly every triplet was
wrong. In the tail case, loading the last-tap sign register after every
sweep gives the phase 1 last taps the sign of tap 94, so they never adapt,
and the residual stays at about 600 counts against 14 when converged. The
training error rms (in FFE output units of 16,384 per decision) shows the
same echo. With the scrambler a span whose own transmitter sends fill
decodes every triplet, where the earlier model without it made 3,689
errors.

6.3 ADC latency sweep
---------------------

The ADC latency sets where the far-end signal falls on the local symbol
grid. The following table gives the runs of

   ``python3 model/receive.py --case data --span SPAN --adc-latency L``

for L from 26 to 152 cycles in steps of 7, 19 runs per span, with the gate
and with ``--no-training-gate``. The data error rms is taken over all data symbols
(2048 per level), and the triplet errors are counted as in section 6.1.

==== ==== ============================== ==============================
Gate Span Triplet errors                 Data error rms
==== ==== ============================== ==============================
on   A    0 in every run                 371 to 458
on   B    0 in every run                 388 to 464
off  A    0 in every run                 394 to 622
off  B    8,851 of 10,957 at 33 cycles,  1,051 at 33 cycles, 1,097 at
          9,351 of 10,968 at 54 cycles,  54 cycles, 398 to 563 in the
          0 in the other runs            other runs
==== ==== ============================== ==============================

In the two failing runs the slicer error is about twice that of the other
runs from the first data symbols on, and the triplet errors start at data
triplet 846 (33 cycles) and 162 (54 cycles). ``test_training_gate.py``
repeats these two timings on the first 1,500 data symbols.

6.4 Activation with a pulse echo
--------------------------------

``activation.py`` runs one span through the host procedure of section 2.3
with the pulse echo of section 3.3 and 30 counts rms of noise. The far end
is silent for 2,000 symbols, trains for 1,000 and sends 1,200 data
symbols, on the ISI of the data case (channel data) or on a stronger
post-cursor ISI of 1, 0.5, 0.3 and 0.15 at T/2 spacing (channel heavy).
Every activation is run twice. The first run trains, and the second
starts from the same samples with the trained DFE taps as the far end's
precoder taps, as the host copies them at activation. Run seed s takes the
far-end seeds of case seed 0x2C3D + 97 s, a cursor phase of 0.37 + 0.29 s
ADC samples, +50 ppm for odd s and -50 ppm for even s, and the ADC latency
40, 33, 54, 47 or 61 for s mod 5 from 0 to 4.

The following table gives the 36 activations of ``python3
model/activation.py`` (A of 1,500, 2,500 and 3,500, tau of 1.5 and 2,
seeds 1 to 3) and the same 36 with ``--no-ffe-gate``. An activation
fails when a data triplet after the first 24 is wrong.

======= ====== ================= ================= =============
Channel Gate   Sum of abs(D_k)   D_1 after         Failed
               at the end of     training          activations
               the silent period
======= ====== ================= ================= =============
data    u, q   3,206 to 6,587    0.015 to 0.026    0 of 18
data    u      5,440 to 39,925   -0.032 to 0.022   0 of 18
heavy   u, q   3,206 to 6,587    0.096 to 0.117    0 of 18
heavy   u      5,440 to 39,925   -0.033 to 0.113   5 of 18
======= ====== ================= ================= =============

With the test on u alone the DFE ended the silent period at 16,260 or
more for 11 of the 18 echoes. On the heavy channel five of those
activations failed, four of them with D_1 between -0.033 and -0.025. With
both tests every activation carried the payload.

7. Choices and Open Points
==========================

The following points are not fixed by the specification or the unit
documents, or differ between them. The model takes the choice given.

* The rate converter starts with elapsed at its limit of 56 and writes
  the first sample to address 0. In Rate Converter and Fill Loop, section
  3.3.1, elapsed is 0 while the span is idle, and the first sample after
  the reset's hold goes to the resume address. With the earlier start at
  elapsed 63 the difference lasted about 1,450 slots in the testbench and
  was gone before the far end started. It has not been measured with 56.
  ``replay_probe.py`` takes the RTL's start (H2R Top-Level Testbench,
  section 2.9).
* The elastic store overflow leaves a fill of 9, as in the elastic store
  document, where section 3.9 of the specification says that the fill
  returns to 8.
* The model takes the ADC sample timing of section 2.2 and a symbol grid
  that starts at core cycle 0. The testbench has its own phase between
  the two, which shifts the echo by a fraction of a half-symbol and moves
  part of the tail echo from tap 191 of phase 0 to a tap that does not
  exist.
* The far-end symbol start is 3 cycles after the end of the slot of its
  on-time sample, and its triplet 69 cycles after the start. Only the
  store model uses these times, and they decide the adaptation flags only
  through the local symbol in which a symbol starts.
* The far-end payload PRBS uses the training polynomial with its own seed,
  three bits per symbol with b2 first.
* The far-end precoder history holds the training samples when data
  starts, as the span transmitter's history does.
* The store model of ``receive.py`` reads once per local symbol from the
  change to data mode and ignores the other span's own start.
* The echo canceller cannot converge from zero taps while the far end
  trains (section 2.3). The cases therefore start with a silent far end,
  which the startup of a real line also gives. A host preload of the echo
  taps is not used, because the model's taps depend on the testbench's
  phase between the ADC and core clocks.

8. Not Covered
==============

The model does not cover the ADC receiver reset (``adc_hold``) and the
recentering of the fill loop after it, the restart of the units after idle
mode, the register bus, host tap accesses and their timing, BIST, the
``eq_port`` queue and its stalls (which do not change the arithmetic), the
DAC serializer beyond the fixed word times of section 3.3, the interrupt
and SLIP_COUNT registers, and cycle-level latency. The delay between a
host write and the span is taken as zero. The precoder of the span
transmitter is modeled, but every committed case uses far-end precoder
taps of 0, and no case adds noise.
