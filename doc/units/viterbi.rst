========================
3.8.1 Viterbi decoder
========================

``viterbi`` decodes the trellis code of section 2.2 from the folded slicer
input v of each far-end symbol in data mode. It computes the four branch
metrics of the symbol, runs the sixteen add-compare-select steps as eight
butterflies in eight cycles, and traces back from the best state through
17 stored symbols, so the triplet of symbol m - 16 is decided after symbol
m. The decoder takes 30 cycles per symbol, which is less than the shortest
spacing of two data-mode symbols (44 cycles), and it asserts that no symbol
arrives while it is busy.

3.8.1.1 Branch metrics and uncoded bits
---------------------------------------

For each subset c (0 to 3)

* t_c = wrap_14(v - (2c - 15) 2048), the offset to the nearest point of
  subset c
* bm_c = asr(abs(t_c), 7)^2, from 0 to 4096 (abs(t_c) is 8192 for
  t_c = -8192)
* u_c = rnd(wrap_16(v - (2c - 15) 2048), 14) mod 4, the uncoded bits
  {b2, b1} if the symbol belongs to subset c

The squared metric is taken on abs(t_c) in steps of 1/16 level, so it needs
only a 7 x 7 squarer per subset. The four u_c (8 bits) are stored for each
symbol instead of v.

3.8.1.2 Path metrics
--------------------

The sixteen path metrics are 16-bit unsigned values that wrap, reset to 0.
Metric a is less than metric b when bit 15 of wrap_16(a - b) is 1. This is
exact because every state is reached from every other state in four
symbols, so the spread of the metrics stays below 4 x 4096 = 2^14, and no
normalization is needed.

For next state s' = {n3, n2, n1, n0} and input bit b0, the predecessor is
{n2, n1 xor b0, n0 xor n3, n3} and the subset is 2 n3 + b0. The new metric
is the smaller of the two candidates PM(predecessor) + bm_subset, and the
choice bit of s' is the b0 of the winner, with b0 = 0 on a tie.

3.8.1.3 Best state and traceback
--------------------------------

The best state is the one with the smallest new metric, and the lowest
state number among equal metrics. The choice bits of the last 17 symbols
(16 bits each, entry 0 the newest) and the uncoded bits of the same 17
symbols are kept in registers, reset to 0.

From the best state S, for j = 0 to 16 (entry j is symbol m - j):

1. b0 = choice bit of S in entry j, and c = 2 S[3] + b0
2. for j = 16, the triplet is {u_c of entry 16, b0}
3. S = {S[2], S[1] xor b0, S[0] xor S[3], S[3]}

A triplet is given for every symbol, from the first data-mode symbol on.
The decoder is not restarted on entry to data mode, because the far end's
encoder starts at its own entry to data mode and the decoder converges
within its decision depth. Its clock runs only in data mode, so the first
16 triplets after an entry to data mode come from the survivor memory as it
was left, which after reset is the reset contents and after a stop holds
symbols from before the stop. ``elastic_store`` drops these triplets
(Elastic Store Operation, section 3.9.1.4).

3.8.1.4 Schedule
----------------

The following table gives the cycles after ``fold_valid`` (cycle 0), from
the unit test trace.

========= =================================================================
Cycle     Step
========= =================================================================
1         branch metrics and uncoded bits registered
2 to 9    one butterfly per cycle: old metrics of states {n2, 0, n0^n3, n3}
          and {n2, 1, n0^n3, n3} and the branch metrics selected and
          registered for butterfly {n3, n2, n0}
3 to 10   add, compare and select, new states {n3, n2, 0, n0} and
          {n3, n2, 1, n0} written
4 to 11   best-state search on the registered survivors of each butterfly
11        new metrics, choice bits and uncoded bits stored
12        traceback starts from the best state
13 to 29  traceback, one symbol per cycle
30        ``triplet_valid``
========= =================================================================

3.8.1.5 Ports
-------------

The following table gives the ports of ``viterbi`` beyond the clock and
reset.

=============== ====== ===== ===============================================
Port            Width  Dir   Function
=============== ====== ===== ===============================================
fold_value      16     in    Folded slicer input v from ``dfe_slicer``
fold_valid      1      in    One strobe per data-mode symbol
triplet         3      out   {b2, b1, b0} of symbol m - 16
triplet_valid   1      out   Triplet strobe, to ``elastic_store``
=============== ====== ===== ===============================================

3.8.1.6 Performance and tests
-----------------------------

In the working model, with the trellis encoder of section 2.2 and
Gaussian noise on v, the decoder makes no triplet error in 2,984 symbols
at a noise of 900 units (0.44 level), where the symbol-by-symbol slicer
makes 74 errors (run vit_check). In the unit test run viterbi_noise the
RTL decodes 4,000 symbols at that noise, with 300 symbols of uniform noise
in the middle, and every triplet equals the model's. In the unit test runs
switch_p1000 and switch_m1000 of section 3.6.1.9 the chain trains for
3,000 symbols, goes to data mode, and decodes the far end's payload with no
error from symbol 3,300 on (2,706 and 2,695 triplets), with the payload 20
or 21 symbols behind the line.
