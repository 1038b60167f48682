==================
3.10.1 Transmitter
==================

``tx_encoder`` produces one 12-bit sample per symbol. In symbol n it forms
x[n+1], hands it to ``echo_ctrl`` for the history and puts it on
``dac_word`` in symbol cycle 0 of symbol n + 1. The sample is 0 in idle, a
2-PAM PRBS bit in training and a precoded PAM16 level in data mode. The
mode of symbol n decides x[n+1]. When symbol n + 1 is idle the sample is
not sent, and ``echo_ctrl`` replaces it by 0 in the history (Echo
Canceller Sweep and Arithmetic, section 3.4.1.4).

3.10.1.1 Schedule
-----------------

The following table gives the steps of symbol n by symbol cycle.

============ ==================================================================
Symbol cycle Step
============ ==================================================================
0            mode entry checks, ``dac_word`` loaded with {x[n], 4'b0000}
             (0 in idle), visible from cycle 1
8            ``xs_req_out`` high for one cycle (data mode)
16           ``xs_data_in`` and ``xs_ok_in`` registered, 000 when
             ``xs_ok_in`` is 0
17           trellis step and mapping of the triplet (data mode)
113 to 208   ``pre_read`` with ``pre_index`` = k, k = 0 to 95 (data mode)
116 to 211   ``pre_rdata`` = P_(k+1) meets ``hist_x`` = x[n-k], both registered
120 to 215   precoder sum
215          x[n+1] formed, PRBS step (training)
216          ``tx_sample`` with one-cycle ``tx_sample_valid`` (not in idle)
============ ==================================================================

3.10.1.2 Trellis encoder and mapper
-----------------------------------

The state s[3:0] is set to 0 in symbol cycle 0 of the first data-mode
symbol after any other mode. With the triplet {b2, b1, b0} (``xs_data_in``
bits 2 to 0) the level index is L = {b2, b1, s[0], b0}, the amplitude is
a = 2 L - 15 and the state becomes {s[0], s[3], s[2] xor b0, s[1] xor s[0]}.

3.10.1.3 Precoder
-----------------

The precoder sum is kept modulo 2^34 because only its bits 33 to 21 reach
the sample. With S the sum of P_(k+1) x[n-k] over k = 0 to 95,

   x[n+1] = wrap_12(128 a - ((S[33:22] + S[21]) modulo 4096))

which is exactly wrap_12(128 a - rnd(S, 22)). The sum rides on the slot 1
sweep of ``echo_ctrl`` and on three-cycle reads of ``u_eq`` through
``eq_port``, and it uses its own two-stage multiplier in the carry-save
form of section 3.4.1.7. Both operands are registered in ``tx_encoder``
before the multiplier, because ``tx_encoder`` is placed beside ``eq_port``
in the ctrl channel and the history sample comes from ``echo_ctrl`` in the
eq channel, across ``u_eq``. No precoder tap is read in training or idle.

3.10.1.4 Training sequence
--------------------------

The PRBS is a 15-bit register r, set to all ones after reset and in symbol
cycle 0 of the first training symbol after any other mode. In symbol cycle
215 of every training symbol the bit b = r[14] xor r[13] is sent as
x[n+1] = +1024 when 1 and -1024 when 0, and r becomes {r[13:0], b}. The
first bit after a restart is 0.

3.10.1.5 Idle
-------------

In idle mode x[n+1] is 0, ``tx_sample_valid`` stays 0 and ``dac_word`` is
loaded with 0, so every idle symbol, including the first, sends 0, and so
does the first symbol after idle. ``echo_ctrl`` writes a history word in
every idle symbol, so the precoder sum of the first data symbols after an
idle period uses 0 for each idle symbol and for the first symbol after
it, and the samples before the idle period at their true age.

3.10.1.6 Verification
---------------------

The unit testbench runs ``tx_encoder`` on Verilator 5.046 for 166 symbols
(idle, training, data, training, data, idle) with stand-ins for
``eq_port`` (read data three cycles after ``pre_read``), the history feed
of ``echo_ctrl`` and the other span's store (fill on one request in ten).
The precoder taps are random with P_1 to P_4 at the limits. It compares
every ``tx_sample`` with a model of sections 2.2 to 2.4 and 3.10.1, and
checks ``dac_word``, ``xs_req_out`` and ``pre_read`` by cycle. All 110 data
symbols (9 of them fill) and 45 training symbols matched. The same
testbench with read data two cycles after ``pre_read`` fails on every data
symbol.
