===================
3.6.1 Equalizer
===================

The equalizer consists of three units. ``ffe`` holds the sample queue and
the sample line, sequences each far-end symbol and computes the FFE output
q. ``dfe_slicer`` computes the DFE feedback in training, slices, and
returns the error to both tap updates. ``eq_port`` drives both ports of
``u_eq`` for the FFE and DFE tap reads and write-backs, the precoder reads
of ``tx_encoder`` and the host window. Each far-end symbol is one pass of
this chain, and a symbol starts only when the previous symbol has been
sliced and all its write-backs are in ``u_eq``.

3.6.1.1 Sample queue and sample line
------------------------------------

Every ``tr_valid`` pushes {``tr_half``, ``tr_sample``} into a four-entry
queue. The queue is popped one entry per cycle while the mode is not idle,
``ffe`` is idle, the previous symbol is finished and the write-back path of
``eq_port`` is empty. A symbol in progress when the mode becomes idle is
finished, and no new one starts, so the units leave ``u_eq`` alone in idle
mode whether their clocks run or not.

The queue keeps its entries in idle mode. It can then hold an on-time
sample, either one that was waiting when idle mode began or one that
``timing_rec`` makes from the last active slot, which is pushed in the
first idle symbol. Such a symbol starts in the first active symbol after
the idle period, with the pop in ``symbol_cycle`` 0. Its sweep takes
``ec_fresh`` as the last active slot left it, and its FFE and DFE update is
made as for any other symbol of the new mode. Its timing detector output is
used only if its ``ted_valid`` falls in ``symbol_cycle`` 104 or earlier,
because ``ec_fresh`` falls to 0 in cycle 105 with the first ``rc_sample``
after idle. In training (slicer output in cycle 137) the output is
therefore not used. In data mode without adaptation (cycle 42) it is used.

A pop shifts the sample line s[0..33] by one, with the new sample
in s[0]. A pop of an on-time sample (tr_half = 0) starts far-end symbol m
in the next cycle, so s[0] then holds the newest on-time sample and s[8]
the on-time sample of the cursor, four symbols older. The line is reset to
0.

Because a symbol takes at most 136 cycles in training and 105 in data mode
(section 3.6.1.7) and ``timing_rec`` gives at most two samples per slot,
the queue never holds more than two entries in the unit tests. It asserts
that no sample is pushed into a full queue.

3.6.1.2 FFE output
------------------

The FFE taps F_j (j = 0 to 31) are read from words 0 to 31 of ``u_eq``.
The filter uses the upper 16 bits of each tap, so that the multiplier is
16 x 16 bits.

* acc = sum over j of asr(F_j, 8) s[j]
* q = sat_20(rnd(acc, 11))

q has 2048 units per level, and the cursor tap of 0x200000 gives a gain of
4.0 from the input scale of 512 units per level.

3.6.1.3 FFE update
------------------

The update is LMS, delayed by one symbol. In the sweep of symbol m every
tap is rewritten with the error e[m-1] of the previous symbol and the line
as it was for that symbol, which is s[j+2] in the current line.

* g = sat_12(rnd(e[m-1], 4))
* F_j = sat_24(F_j - asr(16 g asr(s[j+2], 4), mu_ffe))

The tap read for the filter is the tap before this update. A sweep
adapts, and writes its 32 taps back, only when ``adapt_ffe``, ``ec_fresh``
and ``error_held`` are 1 in the cycle that starts the symbol. Reset clears
``error_held``, so the first symbol has no update, and every
``slicer_done`` loads it from ``slicer_plausible``, so a training symbol
that section 3.6.1.4 rejects gives no update in the next sweep. With the
reset value mu_ffe = 10 the update is close to asr(e s, 14) in tap units,
which with the training signal on all 32 taps gives a loop gain of about
2^-4.5 per symbol and the acquisition figures of section 3.5.1.5.

Each tap passes a four-stage pipeline: the read, the sample selection, both
products, and the accumulation with the write-back. The selection takes
only s[j+2] from the line, for the update. The filter takes the same
sample two taps later from a two-entry delay line, which ``sweep_start``
loads with s[0] and s[1]. Both products use a radix-4 Booth multiplier
(16 x 16 bits for the filter and 12 x 12 bits for the update). mu_ffe is
taken at each tap, in its last stage, so a MU write during an FFE sweep
splits it between the old and the new step.

3.6.1.4 DFE and training slicer
-------------------------------

In training the DFE taps D_k (k = 1 to 96) are read from words 63 + k. The
decision history holds d[m-1] to d[m-97] and is reset to all +1.

* u = sat_16(q - rnd(sum over k of D_k d[m-k], 8))
* d[m] = sgn(u), ``ted_decision`` = 16384 d[m]
* e[m] = u - 16384 d[m], ``ted_value`` = u

The update is delayed by one symbol in the same way as the FFE. With
delta = asr(4096 e[m-1], mu_dfe), each tap of the sweep of symbol m is
rewritten as

   D_k = sat_24(D_k + d[m-1-k] delta)

when the symbol is a training symbol, ``adapt_dfe`` and ``ec_fresh`` are 1
at its start and the previous error is held. Because d is +-1, this is both
LMS and sign-data LMS. With the reset value mu_dfe = 12 the step in FFE
output units is 2^-8 per symbol, a time constant of 256 symbols. The taps
have the format of the far end's precoder taps (D_k / 2^22 per transmit
sample), so they are copied to the far end's P_k unchanged. mu_dfe is
taken once per symbol, when ``sweep_start`` loads delta one cycle after the
pop that starts the symbol, so every tap of a DFE sweep has the same step.

The error of a training symbol is held for the next sweep only when
8,192 <= abs(u) <= 24,576 and abs(q) >= 8,192, the rule of section 3.7 of
the specification. ``plausible_next`` decodes the range of u from the
registered slicer input and the bound on q from ``q_value``, the FFE output
registered at ``q_valid``, and is 1 in data mode. In the DECIDE state
``dfe_slicer`` registers it into its own ``error_held`` and into
``slicer_plausible``, so both change in the slicer output cycle (cycle 136
in training) together with ``slicer_error`` and ``slicer_done``. ``ffe``
loads its ``error_held`` from ``slicer_plausible`` on ``slicer_done``, one
cycle later. The next symbol starts at least three cycles after the slicer
output, and ``ffe`` samples its flag at the pop that starts the symbol and
``dfe_slicer`` at ``sweep_start``. The decision, the history and
``ted_value`` are not gated, so timing recovery takes every symbol.

3.6.1.5 Data-mode slicer
------------------------

In data mode the DFE is not read and its taps and history are not changed.

* v = wrap_16(q), ``ted_value`` = v, sent to ``viterbi``
* level = 2048 (2 floor(v / 4096) + 1), the nearest odd level, which is v
  with bits [11:0] replaced by 0x800, ``ted_decision`` = level
* e[m] = v - level, from -2048 to 2047

The mode of a symbol is the mode in the cycle that starts it, so a mode
change at a symbol boundary never splits a symbol.

3.6.1.6 Port schedule of u_eq
-----------------------------

Port A carries only tap reads. ``ffe`` and ``dfe_slicer`` never read in the
same cycle, and port A is driven straight from their read registers. Port
B is driven from registers in ``eq_port``, and each cycle is given to the
first of the following requests.

1. A precoder read. ``pre_read`` in cycle k issues the read of word
   256 + ``pre_index`` in cycle k + 1, and ``pre_rdata`` carries the word in
   cycle k + 3.
2. The oldest entry of the write-back queue.
3. A host access (``host_eq_req``), when the queue is empty and the word is
   not in a sweep in progress. Words 0 to 31 wait while an FFE sweep or its
   write-backs are in progress, and words 64 to 159 while a DFE sweep is.

Every write-back passes through an eight-entry queue in ``eq_port``. An
FFE tap enters it four cycles after its read and a DFE tap three cycles
after. A sweep issues a read only when the queue, the entries still to
come from the reads of the last four cycles and the new read fit in the
eight entries. In training the queue drains one entry per cycle and never
holds more than one. In data mode the precoder reads hold the queue for up
to 96 cycles, so an adapting FFE sweep fills the eight entries and then
waits for the precoder. Eight entries are enough for the 160-cycle budget
because the sweep waits instead of queueing all 32 write-backs, where the
specification allows up to 32. ``eq_port`` asserts that the queue never
overflows.

A host read is issued on port B one cycle after it is granted, its data is
registered from the SRAM two cycles later, and ``host_eq_ack`` rises in the
following cycle with ``host_eq_rdata``. A host write is acknowledged two
cycles after its grant. ``eq_port`` ignores the request in the cycle of
``host_eq_ack`` and takes it as new from the next cycle, so ``host_eq_req``
must be low in the cycle after the acknowledge, as on the span's register
bus. It does not wait for the request to fall, because its clock can stop
as soon as the request is low. A host write to an FFE or DFE tap lands
between two sweeps, and the next sweep reads and adapts from it. Bits
[31:24] of every word are written as 0, and reads return bits [23:0].

3.6.1.7 Schedule
----------------

The following table gives the cycles of one symbol, counted from the cycle
after the pop of its on-time sample (cycle 0, ``sweep_start``), from the
unit test trace with no stall.

============== ================== ==================== ======================
Event          Training           Data, no adaptation  Data, adapting
============== ================== ==================== ======================
FFE reads      1 to 32            1 to 32              1 to 32, waiting for
                                                       the queue
FFE write      7 to 38 (port B)   none                 after the precoder
                                                       reads
q valid        37                 37                   at most 101
DFE reads      34 to 129          none                 none
DFE write      39 to 134          none                 none
Slicer output  136                41                   at most 105
============== ================== ==================== ======================

``ted_valid``, ``decision_valid`` and the slicer error come in the same
cycle. The next symbol can start three cycles after the slicer output,
after the pops of its two samples. In training the FFE takes 37 cycles
(budget 64) and FFE and DFE together 136 (budget 174). The DFE takes 103
cycles from its first read to the slicer output (budget 110). In data mode
an adapting FFE sweep takes at most 101 cycles (budget 160). The host
waited at most 138 cycles in the unit tests.

3.6.1.8 Interfaces inside the equalizer
---------------------------------------

The following table gives the signals between ``ffe``, ``dfe_slicer`` and
``eq_port``, which ``h2r_span`` connects by name. Every signal is driven
from a register, except ``ffe_reads_done``, ``ffe_rmw``, ``dfe_rmw``,
``ffe_busy``, ``dfe_busy``, ``wb_room`` and ``wb_idle``, which are small
decodes of registers, and ``tap_rdata``, which is the register of the SRAM
wrapper.

=================== ====== ============ ===================================
Signal              Width  From         Meaning
=================== ====== ============ ===================================
q, q_valid          20, 1  ffe          FFE output of the symbol
sweep_start         1      ffe          Symbol starts
sweep_training      1      ffe          Symbol is a training symbol
sweep_fresh         1      ffe          ec_fresh at the symbol start
ffe_reads_done      1      ffe          Last FFE tap read issued
slicer_error        17     dfe_slicer   e[m], held
slicer_done         1      dfe_slicer   Symbol sliced
slicer_plausible    1      dfe_slicer   e[m] may adapt the next sweep
ffe_read, ffe_addr  1, 5   ffe          Port A read of FFE tap
dfe_read, dfe_addr  1, 7   dfe_slicer   Port A read of D_(addr+1)
ffe_rmw, dfe_rmw    1, 1   both         The read will be written back
ffe_push, dfe_push  1, 1   both         Write-back into the queue, with
                                        its tap index and 24-bit data
ffe_busy, dfe_busy  1, 1   both         Sweep or write-back in progress
tap_rdata           24     eq_port      Port A read data
wb_room             1      eq_port      A read may be issued next cycle
wb_idle             1      eq_port      Queue empty, nothing in flight
=================== ====== ============ ===================================

The following table gives the ``u_eq`` connections of ``eq_port``, which go
to the functional ports of the ``sram_2p`` instance ``u_eq``.

=================== ====== ===== =======================================
Port                Width  Dir   Wrapper port
=================== ====== ===== =======================================
eq_a_read           1      out   a_read
eq_a_write          1      out   a_write, always 0
eq_a_addr           9      out   a_addr
eq_a_wdata          32     out   a_wdata, always 0
eq_a_rdata          24     in    a_rdata[23:0]
eq_b_read           1      out   b_read
eq_b_write          1      out   b_write
eq_b_addr           9      out   b_addr
eq_b_wdata          32     out   b_wdata
eq_b_rdata          24     in    b_rdata[23:0]
=================== ====== ===== =======================================

3.6.1.9 Unit tests
------------------

The unit testbench (two-state simulator, and a four-state simulator for
run xcheck) connects ``timing_rec``, ``ffe``, ``dfe_slicer``,
``eq_port``, ``viterbi`` and a ``sram_2p`` of 512 x 32 words with the SRAM
model of the PDK, with stand-ins for the echo-cancelled input, the
precoder (96 reads in symbol cycles 114 to 209 of every data-mode symbol,
each checked three cycles later), the host (an access every 300 to 363
cycles) and the span controller (ADAPT of 8 in data mode). Each run is
compared sample by sample and symbol by symbol with the working model. The
following table gives the runs.

============= ========================================================== ==========
Run           Input                                                      Result
============= ========================================================== ==========
train_p1000   2-PAM with the ISI of section 3.5.1.5, +1000 ppm, 3,000    exact
              symbols
train_m1000   the same at -1000 ppm                                      exact
train_p100    the same at +100 ppm, 12,000 symbols                       exact
data_p1000    trellis-coded PAM16 without ISI from a cold start in data  exact, no
              mode, +1000 ppm                                            triplet
                                                                         error
switch_p1000  3,000 symbols of 2-PAM training, then PAM16 data mode,     exact, no
              +1000 ppm                                                  triplet
                                                                         error
switch_m1000  the same at -1000 ppm                                      exact, no
                                                                         triplet
                                                                         error
stale         train_p1000 with ec_fresh low for slots 2,000 to 2,599     exact,
                                                                         301
                                                                         symbols
                                                                         held
idle          train_p1000 with 50 symbols of idle mode from slot 2,000   exact
tapwrite      host writes to FFE tap 20 and DFE word 100 in training     read back
                                                                         exactly
stall         write-back path held busy for 1,000 cycles                 overflow
                                                                         asserted
bad_step      model step differs from the RTL (mu_ffe 9 against 10)      mismatch
                                                                         found
viterbi_noise ``viterbi`` alone, 4,000 coded symbols at a noise of 0.44  exact
              level, 300 of them uniform noise
xcheck        switch_p1000 shortened to 800 symbols, four-state          exact, no
              simulator                                                  unknown
                                                                         control
                                                                         output
============= ========================================================== ==========

In every run the T/2 alternation of ``tr_half`` held, and no sample queue,
write-back queue or detector queue overflowed. The clocks run on in idle
mode in run idle, so the runs do not cover the unit clocks stopping, nor
scan or the cell netlist.

These runs were made before the training gate of section 3.6.1.4 and were
not repeated with it. The test on u is covered by test=reset_adc of the
top-level testbench, which failed on span B without it, and both tests by
the training gate tests of the H2R Span Reference Model Datasheet, section
5.

3.6.1.10 Departures from the specification
------------------------------------------

The following points differ from, or add to, the specification and
interface documents.

* ``ec_fresh`` also goes to ``ffe``, which holds both tap updates of a
  symbol that starts while it is 0. The specification lists it for
  ``timing_rec`` only.
* The write-back queue has eight entries, and an adapting FFE sweep waits
  for room instead of queueing all 32 write-backs. Section 3.6 of the
  specification gives up to 32.
* ``host_eq_req`` must be low in the cycle after ``host_eq_ack``.
* In data mode the far-end symbols that adapt follow ``adapt_ffe`` in the
  cycle that starts each symbol, which depends on the local symbol grid. A
  bit-accurate model therefore needs that flag per far-end symbol in data
  mode. In training, where ``adapt_ffe`` and ``adapt_dfe`` are 1 in every
  symbol, the chain is exact on sample order alone.
