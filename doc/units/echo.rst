=========================================
3.4.1 Echo Canceller Sweep and Arithmetic
=========================================

The echo canceller is one ``echo_ctrl`` and ``ECHO_LANES`` instances of
``echo_lane`` (``g_lane[L].u_lane``), each with its own tap SRAM
``g_lane[L].u_tap``. ``echo_ctrl`` reads the transmit history from
``u_hist``, hands each lane its sample, adds the lane sums and forms the
echo-cancelled sample. Each lane reads, multiplies and rewrites one tap per
cycle. The units run on the echo clock, which ``span_ctrl`` stops in idle
mode except for the history write of each idle symbol and while
``host_tap_req`` is high.

3.4.1.1 Number formats
----------------------

The following table gives the formats. Every value is two's complement.

=================== ====== ====================================================
Value               Bits   Format
=================== ====== ====================================================
tap h               24     bits [23:0] of a ``u_tap`` word, bits [31:24] are 0
history word        32     {8'b0, x[j], x[j-96]}, x[j] in bits [23:12]
product h x         36     exact
lane sum            42     exact sum of the lane's 96 products
total               44     sum of the lane sums plus 2^17
estimate y          16     sat_16(asr(total, 18)), which is
                           sat_16(rnd(sum, 18)) of the specification
error e             16     sat_16(r - y)
step                22     asr(64 e, MU_ECHO), taken from e_p[n-1]
=================== ====== ====================================================

The sums are exact, so the model can add in unbounded integers. The tap
update is

   h = sat_24(h + step) when the sign sample is >= 0, else
   sat_24(h - step)

where the sign sample of tap k < 95 of a lane is the sample that tap k + 1
reads in the same sweep, and the sign sample of tap 95 is the lane's held
sign (section 3.4.1.3).

3.4.1.2 Sweep schedule
----------------------

The slot cycle c is ``symbol_cycle`` for slot 0 and ``symbol_cycle`` - 112
for slot 1. A sweep runs in every slot whose ``mode`` is not idle. Tap i
(0 to 95) of slot p is issued in slot cycle i, and every later step of it
follows at a fixed offset. The following table gives the offsets.

============ ============================================================
Slot cycle   Step for tap i
============ ============================================================
i            ``echo_ctrl`` issues the sweep command
i + 1        ``u_hist`` port A reads word head - i (port B reads word
             head - i - 96 when ``ECHO_LANES`` is 3)
i + 2        ``u_tap[L]`` port A reads word 128 p + i
i + 4        history word and tap are registered at the lane
i + 5        first multiplier stage
i + 6        product final stage, tap update formed
i + 7        ``u_tap[L]`` port B writes the updated tap, product added
============ ============================================================

The history reads therefore fall in slot cycles 1 to 96, the tap reads in
2 to 97 and the write-backs in 7 to 102. The lane sums are complete in slot
cycle 103, the estimate in 104, and ``ec_sample`` with its one-cycle
``ec_valid`` is presented in slot cycle 105. ``ec_fresh`` is ``rc_fresh``
of the slot's ``rc_sample``, and is 0 when no ``rc_valid`` came in the slot
before cycle 104.

Both multiplier operands are registered in the lane before the first
multiplier stage. The history sample comes from ``echo_ctrl`` in the eq
channel, across ``u_hist`` and ``u_tap[1]``, and the tap from the SRAM's
output, so neither wire shares a cycle with the multiplier. For the same
reason the update of tap k is formed only from lane registers: the held
tap, the sign of the sample of tap k + 1 in the lane's history operand,
and the step and adapt flag, which the lane registers one cycle after
``echo_ctrl`` takes them.

Every command register is loaded from the mode and ``symbol_cycle`` of the
current cycle, so the accesses of tap 0 fall one cycle after slot cycle 0.
This is because the mode of a symbol is first visible in its cycle 0. The
specification's rule that taps are read in slot cycles 0 to 95 is met by
the commands, and the accesses lag them by one and two cycles.

3.4.1.3 Adaptation
------------------

In slot cycle 4 of each slot, ``echo_ctrl`` samples ``adapt_echo`` and
``mu_echo`` and forms the step of phase p from the error e_p[n-1] held from
the previous symbol. The lanes adapt in that sweep when the mode is not
idle, ``adapt_echo`` is 1 and e_p[n-1] was fresh. The held errors lose
their freshness in every cycle whose mode is idle, so the first symbol
after idle never adapts. When the lanes do not adapt, no write-back is made.

Each lane holds the sign of its oldest sample in a register. The register
is loaded in slot cycle 101 of slot 1, after tap 95 of that sweep has used
its old value, with the sign of the sample that tap 95 read (x[n-95] for
lane 0, x[n-191] for lane 1). It serves tap 95 in both sweeps of symbol
n + 1. It is 0 (positive) after reset.

3.4.1.4 History
---------------

The history pointer head is the word of x[n], the sample that the DAC
sends in symbol n. In a symbol that the span forms in training or data
mode, x[n] is the span's own sample, also when the top masks one or both
of its DAC words after a disable (Top Level, section 4.8). In a symbol whose mode is not idle, ``tx_sample`` with
``tx_sample_valid`` in symbol cycle 216 is written to word head + 1 in
symbol cycle 217 as {x[n+1], x[n-95]}, where x[n-95] is the lane 0 sample
of tap 95 of the slot 1 sweep. head then increments, and it is 0 after
reset.

An idle symbol advances the history too. Port A reads word head - 95 in
symbol cycle 208, as tap 95 of the slot 1 sweep does, and word head + 1 is
written in symbol cycle 217 as {0, x[n-95]}, after which head increments.
The last symbol before idle writes a sample that the DAC never sends,
because ``tx_encoder`` forms it before the mode of the next symbol is
known. Word head is therefore written again in symbol cycle 1 of the first
idle symbol, with bits [23:12] cleared. The history thus holds 0 for every
idle symbol and for the first symbol after idle, and the samples before an
idle period at their true age.

No idle write is made while ``history_hold`` is 1, which ``span_ctrl``
gives during the SRAM initialization and from the BIST_CTRL write that
starts a run to the end of the run. BIST mode without a run holds nothing,
so the history advances in every symbol of it. A BIST run leaves every
word of ``u_hist`` at 0 (section 3.11.1.3), so the history reads as zeros
after a run, whichever way the taps are restored. When the hold ends
between the idle read in symbol cycle 207 and the write in cycle 216, the
read was not made, and the write takes 0 for x[n-95], which is the value
that the clear or BIST left.

The top stops the clock of a disabled span only after 192 idle symbols
(section 3.2.1.6), when every word of the history is 0. The history thus
loses no symbol while the clock is stopped, and a span that is enabled
again finds the samples before its disable at their true age, or none.

The samples of the slot 1 sweep go to ``tx_encoder`` on ``hist_x`` with
``hist_k`` = k and ``hist_valid`` in symbol cycle 116 + k (k = 0 to 95),
which carries x[n-k].

3.4.1.5 Host tap access
-----------------------

A host access is started when ``host_tap_req`` is high in slot cycles 102
to 109, in any mode, so that it reaches the tap SRAM in slot cycles 104 to
111. The following table gives the timing of one access started in slot
cycle s.

=========== ============ ============ ====================================
Access      SRAM port    SRAM cycle   ``host_tap_ack``
=========== ============ ============ ====================================
read        A            s + 2        s + 5, with ``host_tap_rdata``
write       B            s + 2        s + 3
=========== ============ ============ ====================================

After an acknowledge, ``host_tap_req`` is ignored for three cycles of the
echo clock. The count runs on the echo clock, so an access still works when
the clock stops as soon as the request falls. ``host_tap_rdata`` carries
bits [23:0] of the word, which ``span_ctrl`` sign-extends.

3.4.1.6 Ports
-------------

The following table gives the ports of ``echo_lane``. Every output is
driven from a register, except ``host_rdata``, which is the wrapper's
registered read data.

================= ====== ===== ================================================
Port              Width  Dir   Function
================= ====== ===== ================================================
sweep_read        1      in    Sweep read of word ``tap_addr``
host_read         1      in    Host read of word ``tap_addr``
host_write        1      in    Host write of ``host_wdata`` to ``tap_addr``
tap_addr          8      in    Word, {phase, tap index} for the sweep
host_wdata        24     in    Host write data
x_in              12     in    Lane's history sample
adapt, step       1, 22  in    Adapt enable and step of the sweep
lane_sum          42     out   Lane sum, complete in slot cycle 103
host_rdata        24     out   Bits [23:0] of the port A read data
tap_a_*, tap_b_*         out   Functional ports of ``u_tap[L]``
================= ====== ===== ================================================

``echo_ctrl`` has the control, sample, history and host ports of the unit
interfaces, the lane command ports (``lane_sweep_read``,
``lane_host_read[L]``, ``lane_host_write[L]``, ``lane_tap_addr``,
``lane_host_wdata``, ``lane_x[L]``, ``lane_adapt``, ``lane_step``) and the
lane result ports (``lane_sum[L]``, ``lane_host_rdata[L]``), which
``h2r_span`` connects to the lanes by name. ``history_hold`` comes from
``span_ctrl``. ``hist_a_*`` and ``hist_b_*``
connect to the functional ports of ``u_hist``. ``ECHO_LANES`` is passed
down from ``h2r_span`` unchanged, and ``host_tap_lane`` is one bit wide for
two lanes and two bits for three.

3.4.1.7 Multipliers
-------------------

Each lane and the precoder use ``multiply_24x12``, a two-stage signed
multiplier with the product registered two cycles after ``load``. The
parameter ``CARRY_SAVE`` selects one of two forms of the first stage, and
both give the same product in the same cycle.

In the split form (``CARRY_SAVE`` = 0, the lanes) the first stage forms
h x[5:0] (x[5:0] unsigned) and h x[11:6] and registers both, and the
second stage adds them with a shift of 6.

In the carry-save form (``CARRY_SAVE`` = 1, the precoder) the first stage
recodes x into six radix-4 Booth digits. Each digit selects 0, h or 2h,
inverted for a negative digit, and the six rows and their six negation
bits are reduced by four levels of 3:2 compressors to a 36-bit sum vector
and a 36-bit carry vector, which are registered. The rows and compressors
are written as XOR and majority terms, so that synthesis builds no adder
in the first stage. The second stage adds the two vectors, so every carry
chain of the multiplier lies in the second stage.

The following table gives the first-stage registers of each form.

============ =============== ========================================
Form         ``CARRY_SAVE``  First-stage registers
============ =============== ========================================
Split        0               ``g_split.partial_low`` (31 bits),
                             ``g_split.partial_high`` (30 bits)
Carry-save   1               ``g_carry_save.partial_sum`` (36 bits),
                             ``g_carry_save.partial_carry`` (36 bits)
============ =============== ========================================

3.4.1.8 Idle and clock requirements
-----------------------------------

In idle mode ``echo_ctrl`` makes no sweep and sends no ``ec_valid``. The
idle history write of section 3.4.1.4 needs the echo clock at the edges
that end symbol cycles 207 to 217, and ``span_ctrl`` opens it for the edges
that end cycles 206 to 218 of every idle symbol. The clock must also run
in cycles 0 and 1 of the first idle symbol, for the rewrite of word head,
in symbol cycle 0 of the first active symbol, since the slot 0 sweep is
issued from that cycle, and in at least one cycle whose ``mode`` reads 0,
which clears the held freshness. Host accesses need the clock only while
``host_tap_req`` is high and in the cycle after the acknowledge.

3.4.1.9 Verification
--------------------

The unit testbench runs ``echo_ctrl``, the lanes, ``u_hist`` and
``u_tap[L]`` (kit SRAM models) on Verilator 5.046 for 200 symbols: 100 in
training with adaptation on every symbol, 10 in idle with the echo clock
stopped between host accesses, and 90 with adaptation on one symbol in
three. ``mu_echo`` changes every symbol (2 to 9), ``rc_fresh`` is 0 on one
symbol in 17, and taps and history start from random values with some taps
at the saturation limits. Every ``ec_sample`` and ``ec_fresh`` is compared
with a model of sections 3.4 and 3.4.1, and every tap word at the end. The
SRAM port cycles, ``hist_x`` and ``hist_k`` are checked against section
3.4.1.2.

The following table gives the results.

============ ========= ======== ======== ============ =====================
ECHO_LANES   Samples   Adapted  Host     Worst host   Result
                       slots    accesses wait, cycles
============ ========= ======== ======== ============ =====================
2            381       244      40       107          pass
3            381       244      40       107          pass
============ ========= ======== ======== ============ =====================

The same run with the last-tap sign taken from the sample that tap 95 reads
(the defect that the held sign register removes) fails with 394 errors.
Not covered: host accesses in the same cycle as a mode change, BIST, and
the history word map after an idle period against the model of the span.
These results were obtained before the idle history write of section
3.4.1.4, and the unit testbench has not been run since.

3.4.1.10 Changes to the specification
-------------------------------------

The specification reads the taps in slot cycles 0 to 95. The commands are
issued in those cycles, but the ``u_hist`` reads fall in slot cycles 1 to
96 and the ``u_tap`` reads in 2 to 97, because every command register is
loaded from the mode of the cycle it is issued in and the mode of a symbol
is first visible in its cycle 0. The error is ready in slot cycle 105, and
slot cycles 104 to 111 stay free for the host.
