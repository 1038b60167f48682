==========================================
Run 19: every cell in its channel
==========================================

Run 17 showed that global placement splits units that talk across an SRAM.
This run gave every gate the channel of the registers and SRAM pins it
connects to (a vote over its nets, 24 rounds) and kept each channel's cells
together, with the lane multipliers' operands registered in the lane (commit
f738386).

1. Fences
=========

Exclusive regions for the lane and eq channels made global placement
diverge at once::

    [INFO GPL-0019] Utilization:                   -19.353 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counted 740,914 um2 of fixed instances inside each region of
about 110,000 to 200,000 um2. The fences were dropped. Instead, after
global placement every cell outside its channel is moved into it, with its
height mapped from the channel it was in, and detailed placement
legalizes it: 3,604 cells moved, average displacement 9.2 um, HPWL +18%.

2. Results
==========

Placed WNS was -0.95 ns on the transmitter's multiplier, which still took
``u_eq``'s port B data from the ctrl channel and the history sample from
the eq channel in one cycle. Global route overflowed 1,079 gcells (Metal2
636, Metal4 434), almost all of it vertical over and below ``u_eq``; 593
nets crossed ``u_eq``, 113 of them driven by ``tx_encoder``. The run was
stopped in its repair after global route.

3. Decision
===========

``tx_encoder`` moves to the ctrl channel beside ``eq_port``, with its
multiplier operands registered in the unit, and its DAC and payload ports
move to the ctrl channel's edges (run 20).
