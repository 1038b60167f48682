=====================================
H2R Regenerator Design Specification
=====================================

1. Design
=========

The H2R is a dual-span HDSL2 regenerator DSP in IHP SG13G2. It receives a
T1 payload (1.552 Mb/s, three bits per symbol, TC-PAM16 at 517.32 kbaud)
from the analog front end (AFE) of one span, decodes it and retransmits it
on the other span, in both directions at once. All signal processing runs
on the core clock of 115.88 MHz, which gives exactly 224 cycles per local
transmit symbol and 112 cycles per half-symbol slot.

The chip has two levels. The span partition ``h2r_span`` contains one
span's receiver, transmitter and five two-port SRAMs, and is hardened once
and placed twice. The top level ``h2r_top`` contains the pad ring, the clock
and reset logic, the AFE port logic, the register ring, the transmit symbol
timer and the wiring between the spans. The span has a single clock, so
every clock-domain crossing, divided clock and pad timing is at the top.

The ports and registers are given in the interface specification. This
document gives the line signal, the processing of each unit with its
schedule and number formats, the memories, the clocks, resets and modes,
and the test structure. The exact arithmetic and cycle schedule of each
unit are given in the unit documents, which carry the numbers of the
subsections they belong to (for example 3.3.1 Rate Converter and Fill
Loop), and the top level's in the document 4. Top Level. The reference
model and its channel models are described in the H2R Span Reference Model
Datasheet.

1.1 Conventions
---------------

The following operators are used in the arithmetic of every unit. All
values are two's complement integers.

============== ============================================================
Operator       Meaning
============== ============================================================
asr(v, k)      floor(v / 2^k), an arithmetic shift right
rnd(v, k)      asr(v + 2^(k-1), k), rounding half up
sat_N(v)       v limited to the range of an N-bit signed integer
wrap_N(v)      v reduced modulo 2^N into the N-bit signed range
sgn(v)         +1 for v >= 0, else -1
============== ============================================================

2. Line Signal
==============

2.1 Symbol timing
-----------------

The local symbol period is 224 core cycles. The top-level ``tx_timer``
drives ``tx_sync`` high for one cycle every 224 cycles to both spans. Each
span registers ``tx_sync`` and keeps a symbol cycle count ``symbol_cycle``
(0 to 223) that is 0 in the cycle after the registered pulse. Slot 0 is
cycles 0 to 111 and slot 1 is cycles 112 to 223. Both spans therefore run
on the same symbol grid.

2.2 Scrambler
-------------

The payload is scrambled before coding by the self-synchronizing scrambler
x^23 + x^18 + 1, so that the line carries no constant pattern even when the
payload or the fill is constant. Each line bit is s[t] = d[t] xor s[t-18]
xor s[t-23], where d is the payload bit and s the line bit, with the bits of
a triplet taken b2 first. The scrambler starts with every stored line bit
at 1 after reset and advances only in data mode. The receiver recovers
d[t] = s[t] xor s[t-18] xor s[t-23] after the Viterbi decoder, and is in
step after 23 line bits whatever its start.

2.3 Trellis code and mapping
----------------------------

A line triplet {b2, b1, b0} is sent in each symbol, with b2 the earliest
bit. Bit b0 enters a 16-state systematic feedback
encoder with state s[3:0], which starts at 0 on entry to data mode. In each
symbol the parity bit and the next state are

* p = s[0]
* s' = {s[0], s[3], s[2] xor b0, s[1] xor s[0]}

The subset label is c = 2p + b0 and the level index is L = 4 {b2, b1} + c
(0 to 15). The PAM16 amplitude is a = 2L - 15, an odd integer from -15 to
15. Each state has two successors (b0 = 0 and 1, subsets 2p and 2p + 1) and
two predecessors, which differ in s[2] and enter through subsets that differ
in b0.

2.4 Tomlinson-Harashima precoder
--------------------------------

The transmit sample x is a 12-bit signed value. In data mode

   x[n] = wrap_12(128 a[n] - rnd(sum over k = 1 to 96 of P_k x[n-k], 22))

where P_k is the 24-bit precoder tap k (value P_k / 2^22, range -2 to 2).
The modulo operation of the precoder is the natural wrap of the 12-bit
sample, because one level step is 256 and the 32-level period is 4096. With
every tap at 0 the transmit sample is 128 a. The precoder taps are written
by the host and are the far-end receiver's trained DFE taps, whose format
is the same (section 3.7).

2.5 Training signal
-------------------

In training mode the transmitter sends 2-PAM from a 15-bit PRBS
(x^15 + x^14 + 1, seeded with all ones at entry to training), one bit per
symbol. A 1 is sent as x = +1024 (a = +8) and a 0 as x = -1024. The
precoder is not used in training.

2.6 DAC and ADC words
---------------------

The DAC word of a symbol is {x[11:0], 4'b0000} and is sent twice per
symbol. In idle mode x is 0.

The ADC word is a 16-bit signed sample at 2.048 MS/s. The receiver is
scaled for a far-end amplitude of 512 ADC counts per level unit (training
peaks of +-4096) and echo within +-12,000 counts. The FFE output scale is
2048 per level unit, so the FFE cursor tap starts at a gain of 4.0.

3. Span Pipeline
================

3.1 Units and data flow
-----------------------

The span contains the units below. The sizing parameter is ``ECHO_LANES``
(2), a default parameter of ``h2r_span`` that is never overridden.

=================== =======================================================
Unit                Function
=================== =======================================================
``rate_conv``       ADC sample buffer and cubic Farrow interpolator to the
                    local half-symbol grid, with an NCO steered by the
                    buffer fill
``echo_ctrl``       Echo sweep sequencer, history addressing, lane sum,
                    echo subtraction and error
``echo_lane``       One polyphase echo canceller lane of 96 taps per phase
                    with a sign-data LMS update
``timing_rec``      Cubic interpolator to the far end's half-symbol grid,
                    timing error detector, PI loop filter and NCO
``ffe``             32-tap fractionally spaced equalizer with LMS update
``dfe_slicer``      96-tap DFE on 2-PAM training decisions and the modulo
                    slicer of data mode
``eq_port``         Port scheduling of ``u_eq`` for the FFE, DFE, precoder
                    and host, with the write-back queue
``viterbi``         16-state Viterbi decoder with modulo branch metrics and
                    a decision depth of 16
``descrambler``     Payload descrambler after the Viterbi decoder
``elastic_store``   16-triplet store toward the other span's encoder
``tx_encoder``      PRBS, scrambler, trellis encoder, mapper and precoder
``span_ctrl``       Span mode, schedules, unit clock enables, span registers
                    and tap windows on the register bus
``span_bist``       March C- engine for the five SRAMs
=================== =======================================================

The receive path is ``adc_sample`` to ``rate_conv`` to ``echo_ctrl`` to
``timing_rec`` to ``ffe`` to ``dfe_slicer`` to ``viterbi`` to the
``descrambler`` to ``elastic_store`` and the ``xs_data_out`` port. The transmit path is the
``xs_data_in`` port to ``tx_encoder``, whose samples are written into the
history SRAM by ``echo_ctrl`` and leave on ``dac_word``.

3.2 Modes
---------

The span mode is held only in ``span_ctrl`` and is written through the
span's MODE register. The following table gives what each unit does in
each mode.

============== ================== ========================= ==================
Unit           Idle               Training                  Data
============== ================== ========================= ==================
tx_encoder     x = 0              2-PAM PRBS                triplets, trellis,
                                                            precoder
rate_conv      clock stopped      runs                      runs
echo taps      history write only adapt every symbol        adapt 1 in N
timing_rec     clock stopped      runs                      runs
ffe            clock stopped      adapt on plausible        adapt 1 in N
                                  decisions (3.7)
dfe_slicer     clock stopped      2-PAM slicer, DFE adapts  modulo slicer, DFE
                                  on plausible decisions    stopped
viterbi        clock stopped      clock stopped             decodes
elastic_store  held empty         held empty                written
============== ================== ========================= ==================

N is the ADAPT register field (default 8). Full load is both spans in
training with every echo, FFE and DFE tap adapting, which the FFE and DFE
do on every symbol once the far end's training signal is at the slicer.

Two partial loads have power limits against full load. Idle (both spans
down, the AFE ports and the ring live) may draw at most 15% of full load's
standard-cell power, counted in standard cells only. One span in data mode
with the other down may draw at most 45% of full load's total core power,
counted as the standard cells of both levels and the SRAMs, the pads left
out. Both are measured on the routed design from the activity of the
testbench's runs on the netlist, with SRAM power from the SRAMs' Liberty.

3.3 Rate converter
------------------

Each ADC sample with ``adc_valid`` is written into ``u_rcbuf`` at the
8-bit write address w, which then increments. Once per slot the
interpolator produces r, the received signal at the slot's time.

The read position is a 32-bit value pos (8 integer bits and a 24-bit
fraction) that advances by the frequency word f in every slot. The
nominal f is 33,209,274 (2.048 MS/s over 1.034643 MS/s in 8.24 format).
For i = the integer part of pos and m = the upper 12 bits of its fraction,
the samples a, b, c, d at addresses i - 1, i, i + 1, i + 2 are read and

* t3 = -a + 3b - 3c + d
* t2 = 3a - 6b + 3c
* t1 = -2a - 3b + 6c - d
* h = t3, then h = t2 + asr(h m, 12), then h = t1 + asr(h m, 12), then
  h = 6b + asr(h m, 12)
* r = sat_16(rnd(10923 h, 16))

This is the cubic Lagrange interpolator of the four samples, scaled by 6
and divided by 6 at the end. The fill loop measures the lag of the read
position behind the write address once per slot and steers f so that the
lag stays at 3.5 samples. The lag gains and the lock range (at least
+-1000 ppm) are given in section 3.3.1.

After an ADC receiver reset (``adc_hold`` high) the NCO keeps advancing
throughout, the write address is advanced by the expected number of
samples so that the time lag is restored, and ``rate_conv`` marks its
output as not fresh until the interpolator contains only new samples.
While the output is not fresh, r is 0, so no sample from before the hold
or the start is decoded a second time, and echo and FFE adaptation and
the tracking of the fill loop are held. The payload received during an
ADC receiver reset is lost, and none is sent twice. A missing ADC sample
costs only itself, and no read reaches a word that is not yet written.

3.4 Echo canceller
------------------

The echo taps are h_p[k] for phase p (0 or 1) and k = 0 to 191, with lane
L = k / 96. Each tap is a 24-bit signed value in bits [23:0] of word
p 128 + (k - 96 L) of lane L's tap SRAM ``u_tap[L]``. For slot p of
symbol n the echo estimate and the echo-cancelled sample are

* y = sat_16(rnd(sum over k of h_p[k] x[n-k], 18))
* e_p[n] = sat_16(r_p[n] - y)

The history word j of ``u_hist`` (8-bit address, bits [23:0]) holds
{x[j], x[j-96]}, so one read feeds lane 0 with x[j] and lane 1 with
x[j-96]. The sweep of slot p at symbol n reads words n down to n - 95.
Here x[j] is the sample that the DAC sent in symbol j, which is 0 in idle
mode and in the first symbol after idle. In a symbol that the span forms in
training or data mode, x[j] is the span's own sample, also when the top
masks one or both of its DAC words after a disable (Top Level, section
4.8). The history advances in every
symbol, idle or not, so the samples before an idle period keep their true
age, and it is 0 after reset and after a BIST run. The precoder of section
2.4 uses the same history.

The update is sign-data LMS with a delay of one symbol. In the sweep of
slot p at symbol n, tap k is rewritten as

   h_p[k] = sat_24(h_p[k] + sgn(x[n-1-k]) asr(64 e_p[n-1], MU_ECHO))

when the echo adapts on this symbol and e_p[n-1] was fresh. For k up to 94
of a lane the sample x[n-1-k] is the one that tap k + 1 reads in the same
sweep. For the last tap of each lane it is held in a register per lane
that takes the sign of the lane's oldest sample after the slot 1 sweep of
each symbol, and serves both phases of the next symbol. Note that taking
it from the previous sweep would give phase 1 the sample of tap 94.

The sweep of each slot reads taps in slot cycles 0 to 95, and the tap
write-backs finish by slot cycle 101, and the lane sum and the subtraction
by slot cycle 104.
Host accesses to the tap SRAMs are made in slot cycles 104 to 111.

3.5 Timing recovery
-------------------

``timing_rec`` interpolates the echo-cancelled samples, which arrive on
the local half-symbol grid, to the far end's half-symbol grid. Its NCO
advances once per input slot and gives zero, one or two output instants in
that slot, so it must produce two outputs in one slot when the far end is
fast. A queue of four samples sits between ``timing_rec`` and ``ffe``, and
a far-end symbol starts in ``ffe`` only when the previous symbol's sweeps
and write-backs have finished.

While its input is not fresh, for example through an ADC receiver reset,
the timing loop is held and the NCO runs at the holdover frequency, the
loop's frequency averaged over about 256 symbols. The far end's phase is
then kept closely enough through a hold of several hundred symbols for
the loop to take the payload up again after it.

3.6 Feed-forward equalizer
--------------------------

The FFE has 32 T/2 taps with the cursor at tap 8, in words 0 to 31 of
``u_eq``. Each tap is 24-bit with the value F / 2^19, so the initial cursor
gain of 4.0 is 0x200000. Its output q has a scale of 2048 per level unit. It adapts by
LMS on the slicer error of every symbol except the training symbols that
section 3.7 excludes. It takes at most 64 cycles per far-end symbol in
training and 160 in data mode, where its write-backs wait behind the
precoder's reads of ``u_eq`` port B in a queue of up to 32 entries.

3.7 DFE and slicer
------------------

In training the DFE has 96 taps D_k in words 64 to 159 of ``u_eq`` (24-bit,
value D_k / 256 in FFE output units per decision) on the 2-PAM decisions
d = +-1. The slicer input is u = sat_16(q - rnd(sum of D_k d[m-k], 8)), the
decision is d[m] = sgn(u) and the error is u - 16384 d[m]. The trained taps,
copied to the far end's precoder taps, remove the post-cursor ISI there.

The FFE and DFE take no update from the error of a training symbol unless
8,192 <= abs(u) <= 24,576 and abs(q) >= 8,192, that is, unless u lies
within 8,192 of a 2-PAM level and the FFE output alone reaches half a
level. Timing recovery still takes that symbol. While the far end is
silent, the slicer decides on residual echo with errors near 16,384. Each
update on such a symbol moves the DFE toward a self-sustained +-16,384
sequence, in which its own feedback holds u near a level whatever the line
carries, and from which far-end training may not recover. The test on u
keeps out the decisions near 0, and the test on q keeps out the symbols
that only the DFE feedback has moved near a level. The DFE therefore
adapts on the silent line only while the residual echo at the FFE output
is large, before the echo canceller has converged. A far-end signal that
reaches the slicer more than 50% above or below the nominal 16,384 never
trains the FFE and DFE.

In data mode the DFE is stopped and the slicer folds q into the 32-level
period by wrap_16(q). The folded value goes to the Viterbi decoder, and the
nearest odd level gives the decision and error for timing recovery and the
FFE.

3.8 Viterbi decoder
-------------------

The branch metric of subset c for the folded value v is taken from
t = wrap_14(v - (2c - 15) 2048), the distance to the nearest point of
subset c, since the points of a subset lie 8 levels (16,384) apart. The
decoder has 16 states and a decision depth of 16 symbols. For the decided
subset c of symbol m - 16 the uncoded bits are
{b2, b1} = rnd(wrap_16(v - (2c - 15) 2048), 14) mod 4, from v of that symbol.
One triplet is decided per far-end symbol.

3.9 Elastic store
-----------------

The store holds 16 triplets toward the other span's encoder and runs
centered at 8. Its writer is the span's own Viterbi decoder in data mode,
and its reader is the other span's encoder through the ``xs_`` ports. The
following rules define it.

* The reader is active while it has requested a triplet within the last
  two symbols (448 cycles). While the reader is not active, or the store's
  own span is disabled or not in data mode, the store is held empty,
  answers fill and counts no slip.
* On the first request of an active reader the store answers fill
  (``xs_ok_out`` = 0) and does not pop until its fill reaches 8. It is then
  running, and each request pops one triplet with ``xs_ok_out`` = 1.
* A request at fill 0 while running is a slip. The store answers fill and
  waits for a fill of 8 again.
* A write at fill 16 while running is a slip. The 8 oldest triplets are
  dropped and the new one is stored, so the fill becomes 9.
* Each slip increments SLIP_COUNT and raises the slip interrupt.
* After each entry to data mode the store drops the first 28 triplets of
  the decoder. The decoder's survivor memory (16 symbols) and the receive
  chain keep their contents through a stop, so these triplets decide
  symbols that were received before it. A span therefore never hands out
  payload from before a stop, a disable or a change of mode, and the other
  span's encoder sends fill until the store runs again on new decisions.

3.10 Transmitter
----------------

In data mode ``tx_encoder`` asserts ``xs_req_out`` for one cycle at symbol
cycle 8, registers ``xs_data_in`` and ``xs_ok_in`` at symbol cycle 16, and
sends the triplet 000 when ``xs_ok_in`` is 0. It scrambles the triplet
(section 2.2), encodes the triplet for
symbol n + 1 and computes the precoder sum during the slot 1 sweep of
symbol n, riding on the history reads of lane 0 (x[n] down to x[n-95]) and
reading P_1 to P_96 from ``u_eq`` words 256 to 351 through port B. The new
sample is written into ``u_hist`` as {x[n+1], x[n-95]} by symbol cycle 220,
and ``dac_word`` takes it at symbol cycle 0 of symbol n + 1.

3.11 Memories
-------------

Each span has five two-port SRAMs behind the wrapper ``sram_2p``. Every
SRAM output is registered at the macro's pin edge with no logic in front
of the register, so a read issued in cycle k returns its word from cycle
k + 2. ``A_DLY`` and ``B_DLY`` are tied to 1, and every port's ``MEN``,
``REN`` and ``WEN`` are low while the port is idle. ``CLK`` and ``BIST_CLK``
of a macro come from one gated net, and the wrapper asserts the macro's
rule of no access in the cycle before, at or after a ``BIST_EN`` change.

The following table gives each SRAM's use.

=============== ================================ ==================== ==========================
Instance        Macro                            Port A               Port B
=============== ================================ ==================== ==========================
``u_tap[0..1]`` RM_IHPSG13_2P_256x32_c2_bm_bist  tap read             tap write-back
``u_hist``      RM_IHPSG13_2P_256x32_c2_bm_bist  sweep read           new sample write
``u_eq``        RM_IHPSG13_2P_512x32_c2_bm_bist  FFE and DFE reads    write-backs, precoder
                                                                      reads, host
``u_rcbuf``     RM_IHPSG13_2P_256x16_c2_bm_bist  Farrow reads         ADC sample writes
=============== ================================ ==================== ==========================

The following table gives the word map of ``u_eq``.

=========== =================================================
Words       Contents
=========== =================================================
0 to 31     FFE taps, cursor at word 8
64 to 159   DFE taps D_1 to D_96
256 to 351  Precoder taps P_1 to P_96
=========== =================================================

3.12 Unit interfaces
--------------------

The units of the span connect through the signals below. Every signal is
on ``clk_core`` and is driven from a register. ``h2r_span`` registers the
span's inputs once at the boundary (except ``clk_core``, ``rst_n``,
``scan_en``, ``scan_mode`` and ``bist_mode``) and instantiates the units,
the SRAM wrappers (``u_tap[L]`` as ``g_lane[L].u_tap``, ``u_hist``,
``u_eq``, ``u_rcbuf``) and the unit clock gates. Each unit drives the
functional ports of its own SRAMs and ``span_bist`` drives every BIST port.

The following table gives the shared control signals from ``span_ctrl``.

===================== ====== ==================================================
Signal                Width  Meaning
===================== ====== ==================================================
mode                  2      0 idle, 1 training, 2 data; changes only in the
                             cycle where symbol_cycle is 0
symbol_cycle          8      0 to 223, 0 in the cycle after the registered
                             tx_sync
adapt_echo            1      Echo taps adapt in this symbol
adapt_ffe             1      FFE taps adapt in this symbol
adapt_dfe             1      DFE taps adapt in this symbol (training only)
mu_echo, mu_ffe,      4 each Step size shifts from the MU register
mu_dfe
loop_kp, loop_ki,     4 each Loop shifts from the LOOP register
rc_shift
history_hold          1      SRAM initialization, or a BIST run from its
                             BIST_CTRL write to its end; ``echo_ctrl`` makes
                             no idle history write
===================== ====== ==================================================

The following table gives the datapath signals between units. A valid
signal is a one-cycle pulse.

=================== ======== ================ ================ =======================================
Signal              Width    From             To               Meaning
=================== ======== ================ ================ =======================================
rc_sample, rc_valid 16, 1    rate_conv        echo_ctrl        r of the slot, by slot cycle 99
rc_fresh            1        rate_conv        echo_ctrl        r contains only samples after the last
                                                               start or ADC receiver reset, r is 0
                                                               while rc_fresh is 0
rc_freq             32       rate_conv        span_ctrl        frequency word f
ec_sample, ec_valid 16, 1    echo_ctrl        timing_rec       e_p[n], in slot cycle 105
ec_fresh            1        echo_ctrl        timing_rec       e_p[n] is fresh
hist_x, hist_k,     12,7,1   echo_ctrl        tx_encoder       lane 0 history sample x[n-k] of the
hist_valid                                                     slot 1 sweep, k = 0 to 95 in order
tx_sample,          12, 1    tx_encoder       echo_ctrl        x[n+1], by symbol cycle 217
tx_sample_valid              
pre_read, pre_index 1, 7     tx_encoder       eq_port          read of precoder tap P_(index+1)
pre_rdata           24       eq_port          tx_encoder       the tap, exactly 3 cycles after
                                                               pre_read
tr_sample, tr_valid 16, 1    timing_rec       ffe              far-end half-symbol sample
tr_half             1        timing_rec       ffe              0 for the on-time sample, 1 for the
                                                               sample between symbols
ted_value,          16,16,1  dfe_slicer       timing_rec       slicer input, decision level and strobe
ted_decision,                                                  of each far-end symbol
ted_valid                    
triplet,            3, 1     viterbi          descrambler,     decided line triplet; the store
triplet_valid                                 elastic_store    takes it descrambled
decision_valid      1        dfe_slicer       span_ctrl        one far-end symbol decided
slip, store_fill,   1,5,1    elastic_store    span_ctrl        slip strobe, fill, store running
store_running                
timing_freq         32       timing_rec       span_ctrl        timing NCO frequency word
=================== ======== ================ ================ =======================================

The following table gives the host tap window signals. A request is held
until its acknowledge, and read data is valid with it.

================================ ====== ============ ============================
Signal                           Width  Direction    Meaning
================================ ====== ============ ============================
host_tap_req, host_tap_we        1, 1   to echo_ctrl Request to u_tap[lane]
host_tap_lane, host_tap_addr     1, 8   to echo_ctrl Lane and word
host_tap_wdata                   24     to echo_ctrl Write data
host_tap_ack, host_tap_rdata     1, 24  from         Acknowledge and read data
                                        echo_ctrl
host_eq_req, host_eq_we          1, 1   to eq_port   Request to u_eq
host_eq_addr, host_eq_wdata      9, 24  to eq_port   Word and write data
host_eq_ack, host_eq_rdata       1, 24  from eq_port Acknowledge and read data
================================ ====== ============ ============================

``span_bist`` also clears the five SRAMs through their BIST ports after each
reset (section 4 of the interface specification) and reports
``init_done`` to ``span_ctrl``. No unit accesses an SRAM before
``init_done``.

3.13 Latency budget
-------------------

The bound is 40 symbol periods (77.3 us) with the elastic store centered.
It runs from the main-cursor instant of a far-end symbol at the ADC pins to
the first nibble, at the other span's DAC pins, of the first word that
carries the symbol's triplet. At the ADC pins each sample is placed at the
``clk_conv`` edge that captures the first nibble of its frame, and the
cursor instant is interpolated linearly between two such edges. At the DAC
pins the instant is the rising ``dac_x_clk`` edge at which ``dac_x_frame``
is sampled high. The following table gives the planned share of each
stage.

================================================ =========
Stage                                            Symbols
================================================ =========
ADC nibble capture and crossing                  0.3
Rate converter buffer lag (3.5 samples), Farrow  1.0
Echo sweep                                       0.5
Timing recovery interpolator and queue           1.3
FFE cursor delay (tap 8 of 32) and compute       4.3
Viterbi decision depth                           16.0
Elastic store at center                          8.0
Phase between far-end and local symbol grids     1.0
Encoder, precoder and DAC serializer             2.5
Total                                            34.9
================================================ =========

4. Top Level
============

The following table gives the top-level units.

============== ================== ===============================================
Unit           Clock              Function
============== ================== ===============================================
``clk_rst``    every clock        Reset synchronizers, span resets, span clock
                                  gates, scan-mode bypasses and the DAC clock
                                  test multiplexers
``tx_timer``   clk_core           Free-running modulo-224 counter, ``tx_sync`` to
                                  both spans, DAC divider phase
``adc_rx``     clk_conv           Nibble capture and framing, toggle handshake
               (one per span)     with held data into clk_core
``dac_tx``     clk_dac_a,         Divide by 28 of clk_core next to the pads,
               clk_dac_b          word load, nibble shift and frame, outputs on
                                  the falling edge of the divided clock
``ring_if``    clk_ring           Serial register ring, handshake into clk_core,
                                  register bus master with time-out
``chip_regs``  clk_core           Chip registers of the interface specification
``pad_ring``                      55 pads; corners and I/O fillers are placed by
                                  the flow
============== ================== ===============================================

The planned cell counts are about 14,000 for each span and 3,000 for the
top, so 31,000 as placed with two echo lanes.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The clock names below are used in every constraint file and in the
sign-off limits.

============= ================== =========== ==================================
Clock         Source             Period (ns) Domain
============= ================== =========== ==================================
clk_core      pad, north         8.6296      Spans and top core logic
clk_conv      pad, north         61.035      ADC receivers
clk_ring      pad, north         80.0        Register ring interface
clk_dac_a,    clk_core / 28      241.63      DAC output registers, forwarded
clk_dac_b                                    on dac_a_clk and dac_b_clk
============= ================== =========== ==================================

The three pad clocks are mutually asynchronous. Setup uncertainty is
0.26 ns and hold uncertainty 0.05 ns on every clock, with 5% on-chip
variation. Setup is closed at the slow corner (1.08 V, 125 C) and hold at
the slow and fast (1.32 V, -40 C) corners.

5.2 Modes
---------

The timing modes are ``func``, ``shift`` and ``bist``. In ``shift``,
``scan_mode`` is 1 by case analysis and ``scan_en`` is left free, so both
shift and capture cycles are timed, with the three pad clocks at 50 ns and
timed together. The DAC dividers are bypassed by the test clock
multiplexers, so no divided clock exists in ``shift``. In ``bist`` the
constraints are those of ``func`` with the chip's BIST_MODE register held at
1 by case analysis. In ``func`` the span's ``bist_mode`` port is not held:
it is timed as an input with the budgets of section 7.3, because the write
of BIST_MODE is a real transition, and the span's timing views then carry
its arcs to the top. Scan outputs are low when ``scan_mode`` is 0.

5.3 Clock gating
----------------

Clock gating is done at three levels. The span-level gate of each span is
at the top beside the span's clock pin, and its enable comes from a
free-running register on the ungated clock, so that it is timed against
the gate's early clock. Unit-level gates in the span stop each unit group
in the modes of section 3.2, and register-level gates are inserted by
synthesis. Every gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with its test enable on ``scan_en``.

6. Test
=======

Scan uses ``sg13g2_sdfrbp`` flops in placement-ordered chains. The top has
two chains: chain 0 from ``scan_in[0]`` through the top's west and south
logic and span A to ``scan_out[0]``, and chain 1 likewise through span B.
Each span has one chain on its own ``scan_in`` and ``scan_out`` ports.
Lockup latches (``sg13g2_dllrq_1``) sit between clock domains, and no chain
ends on a synchronizer's first stage (Design for Testability of Chips:
Principles and Practice, from Scan Chains to Low-Power Test, section 3.2).

Memory BIST runs at speed on ``clk_core``, is started and read through the
span registers, covers all ten SRAMs with March C-, and must pass on the
final netlist in the testbench.

7. Floorplan, Clocking and Power Grid
=====================================

7.1 Span column
---------------

Each span is one column of its five SRAMs, with every SRAM pin edge facing
a channel of logic. Span A is placed as drawn (R0), west of the die's center
line, and span B is the same block mirrored about the vertical axis (MY), so
its AFE edge faces east. All macros are placed with ``place_macro -exact`` on
the 0.48 um site grid and the 3.78 um row grid, which are also the Metal2 and
Metal3 track grids.

The column's width is set by the square die of section 7.2, and its height
by the span's area budget. The span die is as wide as the square core allows
beside the two AFE strips and the centre channel, 1,007.04 um, and its core
is 997.44 um wide inside 4.8 um margins. The widest SRAM (702.83 um) and a
20 um halo on the outer (west) side leave an inner routing strip of 274.45
um on the east side. Release 1.0 had a strip of 150 um, which global route
of run 15 showed to be the least that carries the 313 nets across
``u_eq``, and ``flow/floorplan/span_plan.py`` stops below it.

The following table gives the column from south to north, as planned for
run 51 (die 1,007.04 um by 2,154.60 um), in die coordinates.

=============== ========================== ============ ============ ============
Element         Contents                   Orientation  Height (um)  Bottom (um)
=============== ========================== ============ ============ ============
``u_rcbuf``     256x16, pins up            MX           139.86       3.78
ctrl channel    span_ctrl, rate_conv,                   888.30       143.64
                timing_rec, FFE, DFE,
                Viterbi, store, eq_port,
                BIST
``u_eq``        512x32, pins down          R0           223.02       1,031.94
eq channel      echo_ctrl, tx_encoder                   181.44       1,254.96
``u_hist``      256x32, pins down          R0           139.86       1,436.40
back to back    no cells                                22.68        1,576.26
``u_tap[1]``    256x32, pins up            MX           139.86       1,598.94
lane channel    echo lanes                              272.16       1,738.80
``u_tap[0]``    256x32, pins down          R0           139.86       2,010.96
=============== ========================== ============ ============ ============

SRAM heights are given on the row grid. ``u_tap[0]`` faces down, so nothing
uses the space above it, and the column ends at its top edge. Release 1.0
kept a 22.68 um margin there, which the square core has no room for.

Global route of run 15 overflowed 1,561 gcells, 82% of them over the SRAMs,
because 313 nets cross ``u_eq`` and the strip beside it holds about 294
vertical tracks. A third of the strip's tracks went to via stacks on rails
that feed no cell, so the rows beside every SRAM in the strip are removed
(run 16). With ``u_eq`` turned to face the ctrl channel (R0), ``eq_port``
sits beside the FFE, DFE and span_ctrl, 244 nets cross ``u_eq``, and the
first routing pass has no overflow (run 17).

Every SRAM has a 20 um halo, made of cut rows and a hard placement blockage.
Soft blockages keep cells out of the inner strip beside the SRAMs and out of
a 20 um mouth at both ends of the lane and eq channels, and leave the strip
open where it crosses a channel, for the registers at its ends. A channel's
rows therefore run across the whole core width. After global placement
each cell that lies outside its channel's height is moved into the
channel, at the same x. In run 51 the move still stopped at the SRAM
width, and the 1,017 lane cells that global placement had left in the
strip beside the SRAMs were piled at the lane channel's edge, where global
route overflowed.

The channel heights follow from the span's area budget. The following table
gives the budget of run 51, read from the synthesized netlist.

============================================ ============
Item                                         Area (um2)
============================================ ============
Synthesized cells, without ABC buffers       479,457
Scan flops, 5,436 x (63.50 - 48.99)          78,905
SRAM hold buffers, 341 inputs x 1.5 x 16.33  8,353
Sum                                          566,715
Budget, x 1.18 for clock tree and repair     668,723
============================================ ============

The budget is spread at a density of 0.60 over rows as wide as the core,
so the channels need 1,117.4 um of rows. They are shared in proportion to
the cell area that each channel's units hold (control 75.6%, eq 4.0%,
lanes 20.5%), with at least 140 um for the eq channel, which carries the
echo wiring to the strip, and two 20 um halos each. The channels are then
888.30, 181.44 and 272.16 um tall, and with the SRAMs (782.46 um) and the
22.68 um gap between ``u_hist`` and ``u_tap[1]`` the core is 2,147.04 um
tall. The density over the channels is 0.549, and global placement runs at
a target density of 0.59.

The column fits the square core by its width. At release 1.0's width
(core 873.12 um) the same rule gave 1,276.5 um of rows and a core of
2,317.14 um. At 997.44 um the rows shrink by 159 um, the dropped north
margin saves 22.68 um more, and the column fits the 2,162.16 um that the
square core leaves inside the span halos and margins with 15.12 um (four
rows) to spare. With the north margin kept it would miss by 7.56 um.
Neither the target density nor the eq channel's minimum is changed.

The budget's factor of 1.18 for the clock tree and repair is a planning
figure. Run 52's clock-tree database already holds 714,625 um2 of cells
(1.26 times the sum), and release 1.0's span ended at 1.29 times. Placed,
the ctrl channel is 0.62 full, the lane channel 0.58 and the eq channel
0.25, and the channels route at those densities. At release 1.0's final
area and the density at which its ctrl channel routed (0.655) the same
rule gives 1,116 um of rows and the same column one row shorter.

The following table gives the span's pins by edge, as span A.

============ ========================================= ==========================
Edge         Ports                                     Placed along
============ ========================================= ==========================
north        ``clk_core``, ``rst_n``                   the inner strip
west         ``adc_*``, ``dac_word``                   the ctrl channel
east         ``reg_*``, ``enable``, ``bist_mode``,     the ctrl channel
             ``irq``, ``idle``, ``tx_sync``,
             ``xs_*``
south        ``scan_*``                                east of ``u_rcbuf``
============ ========================================= ==========================

With ``u_eq`` facing the ctrl channel (R0, run 17), every interface port
faces the ctrl channel, as ``flow/floorplan/span_plan.py`` places them.

East and west pins are on Metal3 and north and south pins on Metal2, each
on a track.

7.2 Top floorplan
-----------------

The die is square, 2,875 um on a side, the largest whole number of um
whose square (8,265,625 um2) lies within the specification's die-area goal
of 8.27e6 um2. Width and height are set to the same number, because the
goal over the width would give a die 1 um taller than wide.

The pads' inner edge lies 320 um inside the die (70 um seal ring offset,
70 um bond pad and 180 um pad cell), and the core ring needs 20 um more, so
the core is 340 um inside the die on every side. The core holds both span
columns, a 40 um strip between each span and the core edge for ``adc_rx``
and ``dac_tx``, and a 100 um centre channel, each with the span's 10 um
halo (``MACRO_PLACE_HALO`` and ``MACRO_ROW_HALO``) included. The centre
channel holds ``chip_regs``, the register bus, the ``xs_`` wiring,
``clk_rst``, ``tx_timer``, ``ring_if`` and the top's scan logic, which the
placer puts along the channel between the clock pads (north) and the ring
and scan pads (south). Only the span-level clock gates and the spans' soft
reset registers are placed by the flow, at the north end beside the spans'
clock and reset pins.

The following table derives the outline. ``flow/floorplan/outline.py``
computes it for both plans.

================================================ =================
Item                                             Value
================================================ =================
Die-area goal (specification)                    at most 8.27e6 um2
Die side, square root of the goal, rounded down  2,875 um
Die area                                         8,265,625 um2
Core, 340 um inside the die, on the site         2,194.56 x 2,192.40 um
and row grids
AFE strips and centre channel                    2 x 39.84 and 100.80 um
Span die width, on the 0.48 um track grid        1,007.04 um
Span column height, section 7.1 (run 56's plan)  2,169.72 um
Span height with 3 um above and below            2,175.72 um
Core above and below each span                   11.34 um above, 11.34 um below
Cells and SRAMs at RTL freeze, both levels       2,504,569 um2
Core area                                        4,811,353 um2
Utilization at freeze                            52.1%
================================================ =================

Release 1.0 used a die of 2,686 by 3,078 um with the column of run 33
(882.72 um wide), 60 um strips and a 120 um centre channel, because an
earlier comparison in this section gave the square case a margin of +3.9
to -42.8 um. That comparison kept the 60 um strips and the 120 um centre,
which leave a column of 977.04 um, and it rescaled run 33's channel boxes
instead of applying the plan's rule. In its favourable case only the rows
under the SRAM width took cells, at a density well above the plan's 0.60.
With 40 um strips and a 100 um centre channel the column is 30 um wider,
and the plan's own rule gives the column of section 7.1, four rows inside
the square core. That derivation replaces the comparison.

Above and below each span 11.34 um of the core remain. The column of run
51 was 2,154.60 um high and left 18.90 um at both ends; the RTL of run 56
has a larger area budget, so the span plan makes the column 15.12 um
higher. Rows and placement blockages keep 3 um from the span above and
below it (10 um beside it), so two rows of cells lie in each band, 3.78 um
clear of the span. The
bands are the only Metal1 to Metal5 path between an AFE strip and the
centre channel, because the span's own wiring fills Metal1 to Metal5 over
its whole area. The converter clock, the ADC and DAC resets, the clocks of
the AFE units and the scan chain cross there.

Utilization is the placed figure: the SRAMs and both levels' standard
cells, without fill, tap and decap cells, over the chip's core. Changes
after freeze only add cells, so the routed chip reads a little over 52%,
and the project's check holds it to 52% to 53%.

The AFE units and the DAC reset synchronizers of ``clk_rst`` are moved into
their strip after global placement, so that each converter clock's leaves
stay in the strip. The free rows of the
top are filled with decap cells before detailed routing, because no
front-end fill may go under filler cells and the chip's GatPoly and Activ
density must meet GFil.g and AFil.g2.

The span's final GDS carries front-end fill of its own, placed by the top's
fill script in block scope wherever the span has no cell. Most of it lies
in the inner strip beside the SRAMs, which holds neither cells nor rows
(sections 7.1 and 7.5). Without it that strip holds no Activ at all, and
the 800 um window at the die's centre (x and y from 1,200 to 2,000 um),
which holds the inner strips of both spans, falls below the 25% of
AFil.g2. The top's fill adds metal over the spans, but no front-end fill
inside their outlines.

The following table gives the pads by edge, in the order of the pad script
(north and south from west to east, west and east from south to north).

====== =====================================================================
Edge   Pads
====== =====================================================================
North  iovdd, vdd, clk_conv, clk_core, rst_n, clk_ring, vss, iovss
West   vss, iovss, dac_a_clk, dac_a_frame, dac_a_data3 to 0, adc_a_frame,
       adc_a_data3 to 0, iovdd, vdd
East   as west, for span B
South  vdd, vss, scan_in0, scan_out0, ring_in_data, ring_in_frame, iovdd,
       scan_en, scan_mode, iovss, ring_irq, ring_out_data, ring_out_frame,
       scan_in1, scan_out1, vss, vdd
====== =====================================================================

Pads are spread evenly along each edge, so no two supply pads abut and I/O
fillers close every gap. Corners are ``sg13g2_Corner``.

Each supply pad's bond pad abuts the pad cell, whose pad pin joins it on
every layer from Metal2 to TopMetal2. A signal pad's bond pad is placed
6 um further out, 64 um from the die edge, and the gap is filled on Metal2
to Metal5 across the 70 um width of the pad pin. No signal net then reaches
TopMetal1 or TopMetal2 outside the bond pad itself. The gap must be at
least 5 um, the kit's recommended TopMetal2 space between wide lines
(TM2.bR), because the bond pad and the pad cell both draw TopMetal2 at
their facing edges. The following table gives the layers of each signal
pad's port and of the wire that runs from the pad pin through the gap into
the bond pad, inside the fill.

========================= ========= ===============================
Edge                      Layer     Port
========================= ========= ===============================
East and west             Metal5    the gap, 6 x 70 um
North and south           Metal4    the gap, 70 x 6 um
========================= ========= ===============================

The wire gives the extraction a net to read at every pad. The port cannot
lie on the bond pad, because the bond pad's pin covers the whole pad and
OpenRCX stops on a port inside an instance pin (ODB-0391, ODB-0420).

7.3 Clocking
------------

``clk_core`` enters the top from its north pad and runs down the center
channel to the two span-level gates in ``clk_rst``, each beside its span's
clock pin. The span's ``clk_core`` pin sits on the north edge over the inner
strip, within 95 um of the corner nearest the die's center line. Inside the
span the unit-level gates and the register-level gates from synthesis (147
in run 07, at least 4 flops each) sit below the root. The tree is built with
clusters of at most 8 sinks (the Liberty fanout limit), a cluster diameter
of 60 um and buffers every 100 um.

The generated clocks are declared as follows.

============== =============================== ==================================
Clock          Declared on                     Definition
============== =============================== ==================================
clk_dac_a      ``u_dac_a.u_clock_mux.u_mux/X`` clk_core divided by 28
clk_dac_b      ``u_dac_b.u_clock_mux.u_mux/X`` clk_core divided by 28
clk_dac_a_pin  port ``dac_a_clk``              clk_dac_a divided by 1
clk_dac_b_pin  port ``dac_b_clk``              clk_dac_b divided by 1
============== =============================== ==================================

The divided clocks are declared on the test-mode multiplexer after the
divider register, because the tree builder crashes on a clock declared on a
register's output. In ``shift`` the multiplexers select clk_core, and the
three clock pads are one 50 ns test clock.

The top's registers take clk_core behind a chain of buffers beside the
clock pad, as long as the hold into the spans' inputs needs, because the
span's own tree puts its registers 2.4 to 3.4 ns (slow corner) behind its
clock pin. The DAC dividers are clk_core registers on scan port paths, so
their clock is taken from the first tap of that chain that clocks them no
more than 1.2 ns before clk_core's mean arrival (the 1.5 ns port skew of
``shift`` less 0.3 ns for the route), with delay buffers ahead of both DAC
branches where no tap is late enough, and never from the pad's own net. The
divider, the multiplexer and the DAC tree take about 2.3 ns at the slow
corner, so the DAC registers are clocked up to about 1 ns after clk_core's,
and hold repair covers the paths into them.

Hold at the top is repaired in sessions with one corner each. With both
corners loaded, the timer reads hold up to 3.5 ns worse than either corner
alone, and its repair put 5.6 ns of delay cells on a path whose hold slack
at the fast corner was 2.28 ns (run 39).

Every crossing between the three pad clocks, and ``rst_n``, is bounded by
``set_max_delay 8.6 -ignore_clock_latency`` with no hold check: clk_conv and
clk_ring into clk_core, clk_core into clk_ring, and clk_core into clk_conv
for the ADC receiver resets.

The span's port budgets count from the mean clock arrival at its registers.
Every interface port is registered on both sides, and the wire to the top's
register crosses at most the center channel and one span width, so the
outside gets 5.0 ns of the 8.63 ns period, each way. ``rst_n`` gets 3.0 ns,
which leaves 5.6 ns for the span's reset tree. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 100 fF. In ``shift`` every port has 10 ns
each way.

7.4 Scan chains
---------------

``scan_replace`` maps every flop to ``sg13g2_sdfrbpq_1``, the variant of
``sg13g2_sdfrbp`` without ``Q_N``. Each span has one chain from ``scan_in``
to ``scan_out`` through all of its flops (4,811 in run 12), in a serpentine
over 30 um bands of the placed flops, with a synchronizer's second stage
right after its first stage. At the top each span's chain is preceded by the
top's flops on its side of the center line (84 west and 313 east in run
13), by clock domain with clk_core last, and a lockup latch
``sg13g2_dllrq_1`` on the launching clock sits at each of the 5 changes of
domain.

7.5 Power grid
--------------

The following table gives the span's grid. The TopMetal1 stripes are the
span's supply pins.

============= ========= =========== =========== ===========================
Layer         Direction Width (um)  Pitch (um)  Use
============= ========= =========== =========== ===========================
Metal1        H         0.44        7.56 pair   cell rails
Metal5        H         2.0         12.0        straps over each SRAM
TopMetal1     V         4.0         25.2        stripes and supply pins
============= ========= =========== =========== ===========================

The Metal5 straps cross every SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and reach the TopMetal1 stripes above. Signals use
Metal2 to Metal5, and no signal crosses an SRAM vertically.

The following table gives the top's grid.

============= ========= =========== =========== ===========================
Layer         Direction Width (um)  Pitch (um)  Use
============= ========= =========== =========== ===========================
TopMetal1/2   ring      5.0         2.0 space   core ring, fed by the pads
Metal1        H         0.44        7.56 pair   cell rails
TopMetal1     V         4.0         75.6        stripes, beside the spans
TopMetal2     H         4.0         50.4        stripes, across the spans
============= ========= =========== =========== ===========================

The ring is fed only by the five VDD and five VSS core pads. The top reaches
each span's TopMetal1 pins from its TopMetal2 stripes by a macro grid that
only adds vias.

The span's stripes were first 50.4 um apart for each net. An estimate of the
static drop on the clock tree database, fed on the TopMetal1 stripes at the
slow corner with an input activity of 0.2, gave 14.4 mV (1.33%) at 57.5 mW
in run 08, at cell rails 35 um from the nearest VDD stripe, against the
span's share of 0.6%. At 25.2 um it gave 4.75 mV (0.44%) at 62.8 mW in run
09, and at 37.8 um 1.35% in run 11. The denser stripes cost routing: their
via stacks from Metal1 take a fifth of the vertical tracks, and the first
global routing pass overflowed 1,079 gcells in run 09 against 486 in run 08.
The drop is set by the via stacks next to a few cells of high estimated
power, since a stack of ten cuts has about 9 ohms, the same as 30 um of
Metal1 rail. With the stripes at 50.4 um the estimate on the same database
rose from 3.52 mV to 6.12 mV (0.51% of 1.2 V, run 15), too close to the
share, so the stripes stay at 25.2 um. The rows beside the SRAMs in the
inner strip are removed, so that strip has no via stacks (run 16). The top's drop has not been estimated,
so its share of 1.0% is not shown, and neither figure is sign-off's.
