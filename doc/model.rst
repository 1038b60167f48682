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
``dfe_slicer.py``    96-tap training DFE, 2-PAM slicer and modulo slicer
``viterbi.py``       16-state decoder with modulo branch metrics, depth 16
``elastic_store.py`` Store states and slip rules, on core cycle times
``tx_encoder.py``    PRBS, trellis encoder, PAM16 mapper, precoder, span
                     transmitter
``span.py``          One span's receiver and transmitter on ADC samples
``far_end.py``       Far-end transmitter, raised-cosine line, ADC sampling
                     and the echo paths of the model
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
                                                          4, in about 5 s
``python3 -m pytest -q model/tests``                      The tests of section
                                                          5, in about 6 s
``python3 model/receive.py --case data --span a``         The model receiver on
                                                          a committed case, in
                                                          about 3 s
========================================================= ======================

``generate_vectors.py --case NAME`` rebuilds one case. The following table
gives the options of ``receive.py``.

======================== =====================================================
Option                   Meaning
======================== =====================================================
``--mu-echo M``          MU_ECHO from the start of training (default 8)
``--mu-echo-data M``     MU_ECHO written at the change to data mode
``--writes LIST``        Further writes by local symbol, as
                         ``symbol:field=value`` (fields mu_echo, mu_ffe,
                         mu_dfe, loop_kp, loop_ki)
``--train T``            Far ends start T training symbols before the first
                         data symbol, as the testbench starts them
``--echo PATH``          Echo added to the ADC samples: ``none``, ``hybrid``
                         or ``sparse`` (section 3.3)
``--preload-echo``       Echo taps start from the values that a silent far end
                         leaves after 12,000 symbols, as host writes would
``--local-fill``         The span's own transmitter sends fill in data mode
``--hold-echo-data``     The echo update stops in data mode (a model switch)
``--settle S``           Data symbols left out of the error counts (2000)
======================== =====================================================

The span enters training at local symbol 0. In a case with data, MODE is
set to data three local symbols after the instant that lies two far-end
symbols past the arrival of the first data symbol, which follows the
testbench. In data mode the span's own transmitter sends a payload of its
own PRBS (seed 0x1234), unless ``--local-fill`` makes it send fill, which
section 6.3 shows to be harmful.

2.2 Span schedule
-----------------

Symbol n of the span starts in core cycle 224 n. ``adc_valid`` of ADC
sample k is taken in core cycle floor(56.58 k + 40), which is close to the
port timing of the top level (five ``clk_conv`` edges from the first nibble
to the toggle, then the synchronizer and the boundary register). The
sample is written into ``u_rcbuf`` one cycle later. The fill loop measures
the write position in slot cycle 0, with the elapsed-cycle term counted
from that write.

Within each slot the model runs the rate converter, the echo sweep and
timing recovery in that order. Every on-time output of timing recovery
starts a far-end symbol, which is swept by the FFE, sliced, decoded and
fed to the timing detector before the next input slot. A symbol whose
on-time sample comes from the slot 1 sweep starts in the next local
symbol, so it takes the mode and adaptation flags of that symbol, as the
RTL does. The transmit sample x[n+1] is made at the end of symbol n with
the mode of symbol n and is pushed into the history before the sweeps of
symbol n + 1.

The following updates are delayed, as in the RTL.

* The echo sweep of slot p at symbol n sums with the taps as read and
  writes back the update made from e_p[n-1]. The last tap of each lane
  takes its sign from a register loaded after the slot 1 sweep.
* The FFE and DFE sweeps of far-end symbol m sum with the taps as read and
  write back the update made from the error of symbol m - 1 and the line
  and decisions of that symbol.
* The timing detector output of far-end symbol m is applied at on-time
  output m + 3.

Data-mode adaptation runs on data symbols s with s mod N = 0, counted from
the change to data mode. The Viterbi decoder is never restarted, so the
first 16 triplets of data mode come from its reset survivor memory.

3. Far End and Line
===================

3.1 Far-end transmitter
-----------------------

Each far end sends 2-PAM training from the PRBS of the specification with
its own seed, and then TC-PAM16 data of its own payload. The payload comes
from a second PRBS of the same polynomial with its own seed, three bits
per symbol with b2 first. The trellis encoder, the mapper and the
precoder are those of the span transmitter, so the precoder taps can be
given per case (0 by default) and the precoder history holds the training
samples when data starts.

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

3.3 Echo paths of the model
---------------------------

The echo is not part of the vectors, because the testbench adds it from
the chip's own DAC output. ``receive.py`` can add one of two echo paths
instead. In both the DAC holds x[j] from core cycle 224 j + 30 for one
symbol. The following table gives them.

========= ====================================================================
Path      Response
========= ====================================================================
hybrid    2.0 (t / 0.7) e^(1 - t / 0.7) + 0.08 e^(-t / 40) ADC counts per
          transmit unit, t in symbols, cut at 159 symbols, applied to the
          held DAC value
sparse    Three delayed copies of the held DAC word (16 x) with gains 0.30,
          0.05 and 0.03 at 1.0, 3.1 and 7.9 us, the near echo of the
          testbench
========= ====================================================================

The hybrid path is smooth, so the rate converter output of the echo is a
fixed linear function of the transmit samples, and with a silent far end
the canceller leaves less than 20 counts rms of it. The sparse path is a
sum of steps. The Farrow output of a step depends on where the step falls
between two ADC samples, and that position drifts with the ratio of the
ADC and core clocks, so no fixed set of taps matches it and more than 500
counts rms (one level unit) remain. Both bounds are checked by
``test_span.py``.

4. Test Cases
=============

4.1 Cases
---------

The following table gives the committed cases. Both far ends of a case
use the same channel and differ in rate, seeds and cursor phase (0.37 and
0.81 of an ADC sample for spans A and B).

=========== ========= ======= ======= ======= ===================== ========
Case        Training  Data    ppm A   ppm B   Channel taps (T/2)    Samples
=========== ========= ======= ======= ======= ===================== ========
workload    20,000    0       +50     -50     1, 0.08, -0.04, 0.02  79,248
data        3,000     12,000  +50     -50     1, 0.08, -0.04, 0.02  59,452
offset      2,000     14,000  +1000   -1000   1, 0.06, -0.03        63,470
tail        12,000    0       0       0       1, 0.05               47,569
=========== ========= ======= ======= ======= ===================== ========

4.2 Files
---------

Each case folder contains ``far_a.hex`` and ``far_b.hex`` (one 16-bit ADC
sample per line, 4 hex digits), ``payload_a.hex`` and ``payload_b.hex``
(one triplet per line, one hex digit) and ``case.txt``. The hex files
start with a ``//`` comment line that names the command. The following
table gives the keys of ``case.txt``.

====================== =========================================================
Key                    Value
====================== =========================================================
samples                Lines of data in each far_x.hex
ppm_a, ppm_b           Far-end rate offsets
train_symbols          Far-end training symbols before data
data_symbols           Far-end data symbols, the lines of each payload file
first_data_sample_x    ADC sample nearest to the cursor of the first data
                       symbol, -1 without data
first_data_time_x      The same instant in ADC samples with its fraction
first_symbol_time_x    Cursor instant of far-end symbol 0 in ADC samples
seed                   Case seed
train_seed_x           Far-end training PRBS seed
payload_seed_x         Far-end payload PRBS seed
isi                    Channel taps at T/2 spacing, cursor first
precoder_taps          Far-end precoder taps P_1 onwards, or 0
noise_rms              White noise in ADC counts
peak_x                 Largest absolute sample
generator              Command that made the case
description            Purpose of the case
====================== =========================================================

The following table gives the file sizes in bytes of the run
``python3 model/generate_vectors.py --out tests/cases``.

=========== ============ ============ ================ ================
Case        far_a.hex    far_b.hex    payload_a.hex    payload_b.hex
=========== ============ ============ ================ ================
workload    396,311      396,311      71               71
data        297,327      297,327      24,067           24,067
offset      317,419      317,419      28,069           28,069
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
test_precoder.py           The precoder with nonzero taps through the matching
                           post-cursor channel and the modulo slicer returns
                           every level, and the same channel without the
                           precoder does not
test_rate_conv.py          Farrow against cubic Lagrange within 1.5 LSB (a
                           linear interpolator fails), end points and
                           saturation, fill loop lock at -1000, 0 and
                           +1000 ppm with every read behind the writer, static
                           lag error beyond the integrator limit
test_echo.py               Convergence on a tail-only echo path (taps 94, 95,
                           190 and 191 of both phases), failure when the
                           last-tap sign is loaded after every sweep, no
                           update from a stale error
test_timing_rec.py         Outputs per slot for nominal, fast and slow far
                           ends, interpolation of a ramp
test_elastic_store.py      Inactive store, fill to center, underflow and
                           overflow slips, reader time-out
test_span.py               Error-free payload through the whole receiver at
                           MU_ECHO 15 and failure at MU_ECHO 8, residual of the
                           hybrid and sparse echo paths
test_vectors.py            The tail case rebuilds byte for byte, and every
                           committed file follows the format of section 4.2
========================== ====================================================

A run with a deliberate fault in one model file at a time (the store
dropping 9 triplets, a wrong Viterbi predecessor, a wrong trellis state
update, the fill loop sign, the timing NCO fraction, the last-tap register
phase, the modulo slicer level and the ADC rounding) failed between one
and five tests each.

6. Results
==========

6.1 Receiver on the committed cases
-----------------------------------

The following table gives the model receiver on the committed vectors
without echo. Each row is one run of ``python3 model/receive.py`` with the
arguments given. The training errors are counted over the last 1,000
training symbols, and the data errors after the first 2,000 data symbols.

================================== ============ =========== =========== ===========
Arguments                          Training     Far end     Slicer      Triplet
                                   errors       rate found  errors      errors
================================== ============ =========== =========== ===========
--case data --span a               12 of 999    +997.6 ppm  9359 of     8701 of
                                                            9976        9960
--case data --span b               1 of 999     +595.6 ppm  9338 of     8671 of
                                                            9992        9976
--case data --span a --mu-echo 15  0 of 999     +52.1 ppm   0 of 9988   0 of 9972
--case data --span b --mu-echo 15  0 of 999     -49.4 ppm   0 of 9986   0 of 9970
--case data --span a --mu-echo 12  0 of 999     -141.2 ppm  2830 of     2324 of
                                                            9987        9971
--case data --span a --mu-echo 8   12 of 999    -256.2 ppm  8925 of     8049 of
--mu-echo-data 15                                           9988        9972
--case offset --span a             0 of 999     +1001.0 ppm 0 of 12000  0 of 12000
--mu-echo 15
--case offset --span b             0 of 999     -998.6 ppm  0 of 11986  0 of 11970
--mu-echo 15
--case workload --span a           2 of 988     +63.8 ppm
--case workload --span b           3 of 986     -27.6 ppm
--case tail --span a               3 of 985     +5.4 ppm
--case tail --span a --mu-echo 15  0 of 985     +1.6 ppm
================================== ============ =========== =========== ===========

With the reset value of MU_ECHO (8) the data case fails in both spans. The
echo update takes the far-end signal as its error, so every tap moves by
a quarter of the far-end sample on every update, and the canceller adds
noise whether an echo is present or not. In span A the echo-cancelled
samples have 4,953 counts rms over the last 4,000 slots against 4,631 at
MU_ECHO 15, which puts the added noise at about -9 dB of the far-end
signal. The 2-PAM training tolerates it with a few decision
errors per thousand, but the PAM16 slicer does not, and the timing loop
then leaves lock. Lowering the step at the change to data mode does not
help, because the tap noise of training stays in the taps and decays only
at the new, smaller step. With MU_ECHO 15 from the start both spans decode
every triplet, at MU_ECHO 12 the Viterbi decoder corrects only part of
the slicer errors.

In the offset case the store of span A (far end at +1000 ppm) slipped
once by overflow at local symbol 10,444, and that of span B once by
underflow at local symbol 9,486, with the other span reading from the
change to data mode at the local rate.

6.2 Receiver with an echo
-------------------------

The following table gives runs with the echo paths of section 3.3 and
2,000 training symbols, as in the testbench, or the whole case.

=================================================== =========== ========== ===========
Arguments                                           Training    Far end    Triplet
                                                    errors      rate found errors
=================================================== =========== ========== ===========
--case data --span a --train 2000 --echo sparse     535 of 999  +1009.6    8765 of
                                                                ppm        9961
--case data --span a --train 2000 --echo sparse     0 of 999    -1272.4    8106 of
--preload-echo --mu-echo 15                                     ppm        9969
--case data --span a --train 2000 --echo hybrid     0 of 999    +51.3 ppm  0 of 9972
--preload-echo --mu-echo 15
--case data --span b --train 2000 --echo hybrid     0 of 999    -48.0 ppm  0 of 9970
--preload-echo --mu-echo 15
--case data --span a --echo hybrid --mu-echo 10     1 of 999    +1229.0    8645 of
--mu-echo-data 15                                               ppm        9973
--case tail --span a --echo hybrid                  523 of 1000 +1331.8
                                                                ppm
--case tail --span a --echo hybrid --mu-echo 10     0 of 985    -11.1 ppm
--case tail --span a --echo sparse --mu-echo 10     532 of 1000 -967.9 ppm
=================================================== =========== ========== ===========

A smooth echo is cancelled and the data case decodes without error when
the echo taps start near their final values and MU_ECHO is 15. No run in
which the canceller started from zero taps decoded the data, because a
step small enough for PAM16 converges too slowly. At MU_ECHO 15 a tap
moves by 2^-9 of the error per update, so with training samples of +-1024
the time constant is 2^33 / (64 x 1024), about 131,000 symbols. With MU_ECHO 8 and an echo the timing loop settles at
about 1,300 ppm off the far end, where the FFE follows the drifting phase
and the sample line slips by one T/2 sample every few hundred symbols (a
false lock that the training decisions show as 50% errors against the
far-end sequence). The sparse echo fails in every setting, for the reason
given in section 3.3.

6.3 Fill sent by the span's own transmitter
-------------------------------------------

The following table gives the data case with MU_ECHO 15 while the span's
own transmitter sends fill (triplet 000), as it does whenever the other
span's store answers fill.

================================================================ ===========
Arguments                                                        Triplet
                                                                 errors
================================================================ ===========
--case data --span a --mu-echo 15 --local-fill                   3689 of
                                                                 9972
--case data --span a --mu-echo 15 --local-fill --echo hybrid     3474 of
--preload-echo --train 2000                                      9967
================================================================ ===========


Fill maps to levels 0 and 2 only, so every transmit sample is negative and
every echo update moves all taps of a phase by the same step. Each update
then shifts the echo estimate by an amount that follows the far-end
sample, so the estimate takes a wandering offset, and the floor of asr in
the step adds a steady offset of about 2^(MU_ECHO - 7) counts (256 at
MU_ECHO 15), because the floors no longer cancel between taps of either
sign. The following table gives the mean of the echo-cancelled samples
after the first 2,000 data symbols, from the lines that ``receive.py``
prints.

=============================================================== ======== =======
Arguments                                                       Mean     Triplet
                                                                (counts) errors
=============================================================== ======== =======
--case data --span a --mu-echo 15                               8        0
--case data --span a --mu-echo 15 --local-fill                  431      3689
--case data --span a --mu-echo 15 --local-fill --hold-echo-data 175      0
=============================================================== ======== =======

With the echo update held in data mode (a switch of the model, not of the
chip) the offset is fixed and the decoder makes no error.

7. Choices and Open Points
==========================

The following points are not fixed by the specification or the unit
documents, or differ between them. The model takes the choice given.

* The elastic store overflow leaves a fill of 9, as in the elastic store
  document, where section 3.9 of the specification says that the fill
  returns to 8.
* The model takes the ADC sample timing of section 2.2 and a symbol grid
  that starts at core cycle 0. The testbench has its own phase between
  the two.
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
* The reset value of MU_ECHO (8) and a transmitter that sends fill both
  defeat data mode in the model (sections 6.1 and 6.3). Neither is a
  choice of the model, and both are left to the specification.

8. Not Covered
==============

The model does not cover the ADC receiver reset (``adc_hold``) and the
recentering of the fill loop after it, the restart of the units after idle
mode, the register bus, host tap accesses and their timing, BIST, the
``eq_port`` queue and its stalls (which do not change the arithmetic), the
DAC serializer, the interrupt and SLIP_COUNT registers, and cycle-level
latency. The precoder of the span transmitter is modeled, but every
committed case uses far-end precoder taps of 0.
