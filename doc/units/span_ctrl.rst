==========================
3.2.1 Span Control and Top
==========================

``span_ctrl`` holds the span mode, the symbol count, the adaptation
schedule, the span registers with the two tap windows, the unit clock
enables and the BIST mode handshake. It runs on the ungated span clock and
every output is a register or a wire from one. The span top ``h2r_span``
registers the span's inputs, instantiates the units, the SRAM wrappers and
the unit clock gates, and is described at the end of this section.

Cycle numbers below are counted at the span ports. An input that changes in
cycle t is seen by the units in cycle t + 1, after the boundary register.

3.2.1.1 Symbol timing
---------------------

``symbol_cycle`` is 0 in the cycle after the registered ``tx_sync``, so a
``tx_sync`` pulse at the port in cycle t gives ``symbol_cycle`` = 0 in
cycle t + 2. The count then runs to 223 and wraps to 0 on its own, so the
grid holds while ``tx_sync`` is missing. A pulse at any other count restarts
the count at 0. A symbol boundary is the clock edge at which
``symbol_cycle`` becomes 0.

Two more copies of the count, equal to ``symbol_cycle`` in every cycle,
serve ``rate_conv`` and ``echo_ctrl``. The floorplan places each copy
beside its unit, so that the decodes of the count do not share a cycle with
a wire across the SRAM column.

3.2.1.2 Mode
------------

The MODE register holds the requested mode, and ``mode`` takes its value at
the next symbol boundary, so ``mode`` changes only in a cycle with
``symbol_cycle`` = 0. A MODE write is taken in the cycle of its
acknowledge. The request is ignored when it is 3, while ``enable`` is low
and while BIST mode is accepted. While ``enable`` is low the request is
held at idle. A read of MODE returns the request, and STATUS[1:0] gives the
current mode.

The adaptation flags are set at each symbol boundary from the mode that
starts there. The following table gives them, with s the number of the
symbol in data mode counted from 0 at the boundary that enters data mode.

=========== ============ ============ ============
Mode        adapt_echo   adapt_ffe    adapt_dfe
=========== ============ ============ ============
Idle        0            0            0
Training    1            1            1
Data        s mod N = 0  s mod N = 0  0
=========== ============ ============ ============

N is the ADAPT field. A write of 0 is stored as 1, and ADAPT then reads 1.
The data-mode count is a 4-bit counter that restarts at 0 when it reaches
N - 1 or more, so a smaller N written in data mode takes effect at once.
The MU and LOOP fields drive ``mu_echo``, ``mu_ffe``, ``mu_dfe``,
``loop_kp``, ``loop_ki`` and ``rc_shift`` directly, so a write reaches the
units in the cycle after its acknowledge.

3.2.1.3 Register bus
--------------------

A request is taken when the registered ``reg_req`` is high, the
initialization has ended and no earlier request is still being answered.
A span register is answered with ``reg_ack`` two cycles after ``reg_req``
rises at the port. Read data is sampled in the cycle before ``reg_ack``, is
0 for a write and for an unlisted address, and is valid with ``reg_ack``.
Once answered, a request is ignored until the registered ``reg_req`` falls,
because the boundary register still shows it in the cycle after
``reg_ack``. A request during the SRAM initialization is answered after
``init_done``.

The following table gives the register behavior that the interface
specification leaves to the unit.

=============== ===========================================================
Register        Behavior
=============== ===========================================================
MODE            Reads the requested mode
STATUS          [2] is the ``idle`` output, [6] is the OR of BIST_RESULT
MU, LOOP        Bits [11:0] are stored, [15:12] and above read 0
SLIP_COUNT      Any write clears it, and a slip in the same cycle is lost
IRQ_STATUS      A write of 1 clears a bit, and an event in the same cycle
                sets it
BIST_CTRL       Reads 0; a write with bit 0 set starts a run while BIST
                mode is accepted and no run is in progress
ECHO_COUNT      Counts ``ec_valid`` strobes, wrapping at 2^32
DECISIONS       Counts ``decision_valid`` strobes, wrapping at 2^32
=============== ===========================================================

The ``irq`` output is the registered OR of IRQ_STATUS and IRQ_MASK, one
cycle after the status bit. Unit strobes are counted only when their unit
was clocked in the cycle that produced them, because a stopped unit holds
its last strobe.

3.2.1.4 Tap windows
-------------------

An access to TAP0 (0x100 to 0x1FF), TAP1 (0x200 to 0x2FF) or EQ (0x400 to
0x5FF) is passed to ``echo_ctrl`` or ``eq_port`` with ``host_tap_req`` or
``host_eq_req``, set in the cycle after the registered request is seen.
``host_tap_lane`` is address bit 9, ``host_tap_addr`` and ``host_eq_addr``
are address bits [7:0] and [8:0], and the write data is bits [23:0] of
``reg_wdata``. The request is held until the acknowledge and dropped in
the next cycle, in which ``reg_ack`` is given with the read data
sign-extended from bit 23, or 0 for a write. While BIST mode is accepted a
tap window access is answered like an unlisted address, with read data 0,
and is not passed on.

3.2.1.5 Unit clock enables
--------------------------

Each enable is a register, so a condition that becomes true in cycle t
opens the gate for the clock edge that ends cycle t + 1. A unit is kept
running through the first symbol after every mode change (the flush
symbol), so that each pipeline drains and every SRAM port is idle before
its clock stops, and a unit is started ahead of a boundary as soon as the
request asks for its mode. The following table gives the conditions.

============= ============================================= ==================
Group         On while                                      Units
============= ============================================= ==================
Front end     active, or memory busy                        rate_conv, u_rcbuf
Echo          active, memory busy, symbol cycles 205 to     echo_ctrl,
              217 in idle mode, or ``host_tap_req`` and 3   echo_lane, u_tap,
              cycles after it                               u_hist
Transmitter   active                                        tx_encoder
Receiver      active                                        timing_rec, ffe,
                                                            dfe_slicer
Equalizer     active, memory busy, or ``host_eq_req`` and   eq_port, u_eq
              3 cycles after it
Viterbi       mode or request is data, or flush symbol      viterbi
Store         ``enable`` (registered) is high               elastic_store
BIST          memory busy                                   span_bist
============= ============================================= ==================

Active means that the mode or the request is not idle, or that the flush
symbol is running. Memory busy means that the initialization has not ended,
that BIST mode is accepted or that a run is in progress, since the SRAM
wrappers take the clocks of their units. The echo clock runs in symbol
cycles 205 to 217 of idle mode for the history write that ``echo_ctrl``
makes in every idle symbol. ``history_hold`` stops that write during the
initialization and from a BIST_CTRL write that starts a run until the
run has ended. It rises in the cycle after the write, and ``bist_start``
follows the write by two cycles, so the last idle history access comes
at least two cycles before ``bist_en`` rises. Every enable and ``history_hold``
are 1 while ``rst_n`` is low, so that each unit is clocked while its reset
is applied (a simulator takes an asynchronous reset that is low from time
zero only at a clock edge). The enables take their conditions in the first
cycle after reset.

3.2.1.6 Enable and idle
-----------------------

When ``enable`` falls the request is forced to idle, so the span enters
idle mode at the next symbol boundary, and ``tx_encoder`` stops requesting
triplets with it. ``idle`` is 1 when the mode and the request are idle, the
flush symbol has ended, the initialization has ended, no BIST run is in
progress and no tap window access is in flight or in its 3 cycles of
clock hold. It is therefore raised in symbol cycle 1 of the second symbol
of idle mode, and it is STATUS.idle. The port ``idle``, which lets the top
stop the clock of a disabled span, is raised with it only once 192 idle
symbols have passed since the last symbol in another mode, counted at the
symbol boundaries, so that the transmit history holds only zeros. The
count stands at 192 after the SRAM initialization and after a BIST run,
which both leave the history at 0. A span disabled from training or data
mode therefore keeps its clock for 192 symbols (about 371 us), and one
that stayed idle stops at once. Span register accesses are answered
meanwhile. When ``enable`` falls at
the port in cycle t, the store takes its last clock edge at the end of
cycle t + 1, where it sees the registered ``enable`` low, so it is held
empty and answers fill until the span is enabled again. A span
that is enabled again is in idle mode and its request is idle.

3.2.1.7 BIST mode
-----------------

``bist_mode`` is accepted in the cycle after it is seen high while ``idle``
is 1 and no MODE write is taken in the same cycle. A request that rises in
training or data mode waits until the span is idle, with
STATUS.bist_accepted at 0 meanwhile. Acceptance ends in the cycle after
``bist_mode`` is seen low with no run in progress. While BIST mode is
accepted MODE writes are ignored and the tap windows read 0.

3.2.1.8 Span top
----------------

``h2r_span`` has the ports of the interface specification in the order of
its table. Every input except ``clk_core``, ``rst_n``, ``scan_en``,
``scan_mode``, ``bist_mode`` and ``scan_in`` passes one boundary register on
the ungated clock. ``scan_in`` has no function in the RTL, and ``scan_out``
is tied to 0, because the chain is inserted and stitched by the flow. Every
output comes from a unit register (``dac_word`` from ``tx_encoder``,
``xs_req_out`` from ``tx_encoder``, ``xs_data_out`` and ``xs_ok_out`` from
``elastic_store``, the rest from ``span_ctrl``). Each unit group of the
table above has one ``clock_gate`` with ``test_enable`` on ``scan_en``, and
each SRAM wrapper takes the gated clock of its unit group.

3.2.1.9 Assertions
------------------

Immediate assertions check that ``mode`` changes only with
``symbol_cycle`` = 0, that ``idle`` is high only in idle mode, that no SRAM
functional port is used before ``init_done`` (in ``h2r_span``) and that the
store fill never exceeds 16 (in ``elastic_store``).
