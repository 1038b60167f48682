==============================
3.11.1 Memory BIST and Clear
==============================

``span_bist`` drives the BIST ports of the five SRAM wrappers of the span.
It clears every SRAM after each reset and runs March C- when the host
starts it in BIST mode. All five SRAMs share one ``bist_en``, one address
and one write data per port, with separate read and write strobes per
SRAM. The strobes use the bit order of BIST_RESULT: [0] ``u_tap[0]``,
[1] ``u_tap[1]``, [2] ``u_hist``, [3] ``u_eq``, [4] ``u_rcbuf``. Every BIST
port is driven from a register, and the engine runs on the BIST clock
group.

3.11.1.1 BIST_EN sequence
-------------------------

Every pass, the clear and a March run alike, uses the same sequence, with
cycle s the cycle in which ``bist_en`` rises and cycle e the last access.

=============== ===========================================================
Cycle           Event
=============== ===========================================================
s               ``bist_en`` = 1, no access
s + 1           No access
s + 2 to e      Accesses of the pass
e + 1, e + 2    No access, ``bist_en`` = 1
e + 3           ``bist_en`` = 0, no access
e + 4           End of pass (``init_done`` or the run result), no access
=============== ===========================================================

Every port is therefore without access for at least one cycle on each side
of a ``bist_en`` edge, which is the rule that the SRAM wrapper asserts.

The rule holds across every reset (``rst_n`` or a span soft reset) at any
time. ``bist_en`` is the only engine register without a reset. The reset
clears every port strobe of the engine and of the units at once and holds
the engine in its reset phase, which sets ``bist_en`` to 1 at each clock
edge. A reset in a run or in the clear therefore leaves ``bist_en`` at 1,
and a reset in function raises it at the first clock edge in reset, when
no strobe is set. ``bist_en`` is unknown from power-up to the first clock
edge in reset, while no strobe is set either.

3.11.1.2 Clear after reset
--------------------------

The engine leaves reset in its clear pass. ``bist_en`` is already 1 when
the reset saw a clock edge, and otherwise rises in the first cycle after
reset (cycle 1, with cycle 0 the first cycle with ``rst_n`` high). In
accesses 0 to 255 (cycles 3 to 258) port A writes word i of every SRAM and
port B writes word 256 + i of ``u_eq``, all with data 0. In cycle 259 port
A writes word 8 of ``u_eq`` with 0x00200000, the FFE cursor gain of 4.0.
``bist_en`` falls in cycle 262 and ``init_done`` is 1 from cycle 263, which
meets the specification's limit of 520 cycles. The SRAM contents before the
clear do not matter.

3.11.1.3 March C- run
---------------------

A run starts when ``span_ctrl`` gives ``bist_start``, which it does two
cycles after a write of BIST_CTRL with bit 0 set while BIST mode is
accepted and no run is in progress. ``bist_en`` rises in the cycle after
``bist_start``. The run
clears BIST_RESULT and STATUS.bist_done, sets STATUS.bist_running, and
applies the six March C- elements below with two data backgrounds.

======= =========== ===================================================
Element Order       Operations per address
======= =========== ===================================================
M0      ascending   write d0
M1      ascending   read d0, write d1
M2      ascending   read d1, write d0
M3      descending  read d0, write d1
M4      descending  read d1, write d0
M5      ascending   read d0
======= =========== ===================================================

Each element walks addresses 0 to 511 (or 511 to 0) with one operation per
cycle, so a read and the write to the same address are in consecutive
cycles. The 256-word SRAMs take part only at addresses 0 to 255 and have no
access at the others. The following table gives the backgrounds, which run
in this order.

=========== ============= ============= ============= =============
Background  d0            d1            Reads on      Writes on
=========== ============= ============= ============= =============
0 (solid)   0x00000000    0xFFFFFFFF    port A        port B
1 (stripe)  0x55555555    0xAAAAAAAA    port B        port A
=========== ============= ============= ============= =============

``u_rcbuf`` uses bits [15:0] of each background. M5 of background 1 reads
on port B only, so port A writes 0 to word i - 1 of ``u_hist`` in the cycle
that reads address i (i = 1 to 256), one cycle after that word was read.
``u_hist`` has no tap window, and the transmit history must read as zeros
after a run. A background takes 10 x 512 = 5,120 access cycles, so a run
has 10,240 access cycles. With ``bist_start`` in cycle b, ``bist_en`` rises
in b + 1, the first access is in b + 3, the last in b + 10,242, and
STATUS.bist_running falls with STATUS.bist_done rising in b + 10,246. The
specification's figure of about 12,000 cycles is an estimate, and the run
is shorter.

3.11.1.4 Compare and result
---------------------------

The read data of a BIST read issued in cycle k is on the wrapper's
``a_rdata`` or ``b_rdata`` in cycle k + 2. The wrapper compares it there
with the expected word over the SRAM's full width (32 bits, 16 for
``u_rcbuf``) and registers the result, so that only one bit per SRAM
crosses the SRAM column to the engine. The expected word is formed in the
wrapper from three bits that the engine gives in cycle k + 1 and the
wrapper registers for cycle k + 2: ``bist_compare_port`` (port B's data,
else port A's), ``bist_compare_background`` and ``bist_compare_bit`` (the
background inverted). Both backgrounds are parameters that ``h2r_span``
passes to the engine and to every wrapper, so that they are defined once.
The engine takes the result in cycle k + 3 for the SRAMs that the read
addressed, and a mismatch sets the SRAM's bit of BIST_RESULT in cycle
k + 4, and the bits stay set until the next run starts. STATUS.bist_fail is
the OR of BIST_RESULT. The end of a run also gives ``bist_finished`` for one
cycle, which sets IRQ_STATUS.bist_done. After a run every word of
``u_hist`` holds 0 and every other word the last value written, 0x55555555
(0x5555 in ``u_rcbuf``), so the host must rewrite the taps.
