========================
3.8.1 Viterbi decoder
========================

``viterbi`` decodes the trellis code of section 2.2 from the folded slicer
input v of each far-end symbol in data mode. It runs the sixteen
add-compare-select steps of a symbol on one add-compare-select unit, as
eight butterflies of four cycles, and traces back from the best state
through 17 stored symbols, so the triplet of symbol m - 16 is decided after
symbol m. The decoder takes 52 cycles per symbol, which is less than the
shortest spacing of two data-mode symbols (79 cycles in the unit test run
switch_p1000), and it asserts that no symbol arrives while it is busy.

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
only a 7 x 7 squarer. One squarer is shared by the subsets, and the metrics
of subsets 2 n3 and 2 n3 + 1 are computed while the first butterfly with
that n3 reads its path metrics.

The offsets (2c - 15) 2048 are multiples of 2048, so t_c differs from v only
in bits 13:11 and u_c depends only on bits 15:11 of v. These five bits are
stored for each symbol instead of v or the four u_c. They are stored XOR 19
(binary 10011), so that an entry at reset gives u_c = 0 for every c.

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

The metrics are updated in place in 16 slots of 16 bits. New state s' is
written to the slot of its b0 = 0 predecessor, which the butterfly has
already read. The slot of a state is therefore a linear map of the state
number that changes every symbol, and it is held as the slots of states 1,
2, 4 and 8 (A0 to A3, reset to 1, 2, 4 and 8). State s is in slot
s[3] A3 xor s[2] A2 xor s[1] A1 xor s[0] A0. After the sixteen decisions of
a symbol the map becomes

* A0' = A1, A1' = A2, A2' = A3, A3' = A1 xor A0

and it repeats every 15 symbols. A butterfly reads its two old metrics into
holding registers and writes both new metrics into the same two slots.

3.8.1.3 Best state and traceback
--------------------------------

The best state is the one with the smallest new metric, and the lowest
state number among equal metrics. The search runs one cycle behind the
decisions, in the order in which they are made, and it gives the same state
in any order because the spread of the metrics keeps the wrapped compare
exact. The choice bits of the last 17 symbols (16 bits each, entry 0 the
newest) and bits 15:11 of v of the same 17 symbols are kept in registers,
reset to 0. The entries move down by one when a symbol arrives. The choice
bits of a symbol are shifted into entry 0 in the order of the decisions, so
bit {n3, n2, n0, n1} of an entry holds the choice of state
{n3, n2, n1, n0}.

From the best state S, for j = 0 to 16 (entry j is symbol m - j):

1. b0 = choice bit of S in entry j, and c = 2 S[3] + b0
2. for j = 16, the triplet is {u_c of entry 16, b0}
3. S = {S[2], S[1] xor b0, S[0] xor S[3], S[3]}

A triplet is given for every symbol, from the first data-mode symbol on.
The first 16 triplets after reset come from the reset survivor memory.
The decoder is not restarted on entry to data mode, because the far end's
encoder starts at its own entry to data mode and the decoder converges
within its decision depth.

3.8.1.4 Schedule
----------------

The following table gives the cycles after ``fold_valid`` (cycle 0). The
52 cycles were measured in the unit test run viterbi_latency.

========= =================================================================
Cycle     Step
========= =================================================================
0         v registered, survivor entries moved down, v[15:11] stored
1 to 32   butterfly b = {n3, n2, n0} in cycles 4b + 1 to 4b + 4, which
          read the old metrics of {n2, 0, n0 xor n3, n3} and
          {n2, 1, n0 xor n3, n3} and then decide the new states
          {n3, n2, 0, n0} and {n3, n2, 1, n0}
1, 2      branch metrics of subsets 0 and 1 (and 2, 3 in cycles 17, 18)
4 to 33   best-state search on each registered new metric
33        slot map advanced
34        traceback starts from the best state
35 to 51  traceback, one symbol per cycle
52        ``triplet_valid``, next symbol accepted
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
viterbi_long1 to viterbi_long3 (250,000 symbols each, in stretches of coded
symbols at noises from 300 to 4,000 units, uniform noise, values at the
subset edges and constant values) every triplet equals the model's. In
viterbi_spacing the triplets do not change when the symbols come 52 cycles
apart, and at 51 cycles the busy assertion fires. In the unit test runs
switch_p1000 and switch_m1000 of section 3.6.1.9 the chain trains for
3,000 symbols, goes to data mode, and decodes the far end's payload with no
error from symbol 3,300 on (2,706 and 2,695 triplets), with the payload 20
or 21 symbols behind the line.
