==========================
4. Top Level
==========================

The top level ``h2r_top`` holds the pad ring, the clock and reset logic, the
converter ports of both spans, the transmit symbol timer, the register ring
interface with its bus master, the chip registers and the wiring between the
two ``h2r_span`` instances. Every clock-domain crossing of the chip is in
these units. The top's ports are the chip pins of section 1 of the interface
specification.

The following table gives the units, their instances and their clocks.

============= ======================== =========================================
Unit          Instances                Clocks
============= ======================== =========================================
pad_ring      u_pad_ring               none
clk_rst       u_clk_rst                clk_core, clk_conv, clk_ring, clk_dac_a,
                                       clk_dac_b
tx_timer      u_tx_timer               clk_core
adc_rx        u_adc_a, u_adc_b         clk_conv, clk_core
dac_tx        u_dac_a, u_dac_b         clk_core, clk_dac_a or clk_dac_b
ring_if       u_ring_if                clk_ring, clk_core
chip_regs     u_chip_regs              clk_core
h2r_span      u_span_a, u_span_b       gated clk_core
============= ======================== =========================================

4.1 Timing conventions
======================

The transmit timer counts timer cycles t from 0 to 223. ``tx_sync`` is high
in the cycle with t = 0. Each span registers ``tx_sync`` at its boundary and
starts its ``symbol_cycle`` at 0 one cycle later, so

   symbol_cycle = (t - 2) mod 224

in every span. Timer period n, which starts at the n-th ``tx_sync``, and the
span's symbol n therefore overlap in all but their first two cycles.

In the tables below, edge k of a clock is the rising edge that starts cycle
k. A register written at edge k shows its new value in cycle k.

4.2 Clocks and resets (clk_rst)
===============================

4.2.1 Domain resets
-------------------

Each clock domain has its own ``reset_sync`` on the pad reset, with
asynchronous assertion and release two edges of that domain's clock after
``rst_n`` rises. In scan mode each domain takes ``rst_n`` straight from the
pad. The following table gives the domain resets.

=============== ============ ============================================
Reset           Clock        Resets
=============== ============ ============================================
core_rst_n      clk_core     tx_timer, DAC dividers, bus master, chip
                             registers, clk_core side of every crossing
conv_rst_n      clk_conv     both ADC receivers
ring_rst_n      clk_ring     ring side of ring_if
dac_a_rst_n     clk_dac_a    serializer of u_dac_a
dac_b_rst_n     clk_dac_b    serializer of u_dac_b
=============== ============ ============================================

The DAC clocks stand still while the core reset holds the dividers, so the
DAC resets release only after the core reset and two DAC clock periods.

4.2.2 Soft resets
-----------------

A soft reset is a register on the domain's clock that is cleared by the
domain reset and loads the inverse of its hold bit in every cycle. Its output
is the reset of the logic behind it, and in scan mode it is bypassed by the
domain reset. Each span's ``rst_n`` is such a register on clk_core with
SPAN_RESET[i] as hold bit. It falls one cycle after the write that sets the
bit and rises one cycle after the write that clears it. The span sees the
release on the ungated clock edge that follows, so its reset ends
synchronously.

4.2.3 Span clock gates
----------------------

Each span's clock comes through a ``clock_gate`` (``u_clk_rst.u_span_a_gate``
and ``u_clk_rst.u_span_b_gate``) placed beside the span's clock pin, with
its test enable on ``scan_en``. The gate enable is the free-running register
``u_clk_rst.gate_open_q[i]`` on the ungated clk_core:

   gate_open_q[i] <= SPAN_ENABLE[i] or not idle[i]

so the gate closes only while the span is disabled and reports idle, and it
opens one cycle after SPAN_ENABLE[i] is written to 1. The register is set
by the core reset, so the gate is open through reset and the span can run its
SRAM initialization and reach idle before it is first enabled.

4.3 Transmit symbol timer (tx_timer)
====================================

``tx_timer`` counts the timer cycle as a phase from 0 to 27 and a DAC period
from 0 to 7, so t = 28 period + phase. The core reset sets t to 223, so
``tx_sync`` is first high in the cycle after the first clk_core edge at
which the core reset has released, and then every 224 cycles. The following
table gives its registered outputs.

=========== ================================= ==============================
Output      High in timer cycles              Use
=========== ================================= ==============================
tx_sync     t = 0                             both spans
dac_rise    t mod 28 = 7                      sets both DAC dividers
dac_fall    t mod 28 = 21                     clears both DAC dividers
dac_load    t = 0 to 27 and t = 112 to 139    word load in dac_tx
=========== ================================= ==============================

4.4 DAC port (dac_tx)
=====================

4.4.1 DAC clock
---------------

Each ``dac_tx`` holds its own divider register ``divider_q`` on clk_core,
set by ``dac_rise`` and cleared by ``dac_fall``. It is high in timer cycles
with t mod 28 from 8 to 21. The divider drives ``clock_mux``, whose cell
``u_mux`` selects clk_core in scan mode, so no divided clock exists in scan.
The mux output is the DAC clock (clk_dac_a or clk_dac_b in the
constraints), which clocks the serializer and is forwarded to the
``dac_x_clk`` pad. The DAC clock therefore rises at edges t = 8, 36, 64, 92,
120, 148, 176 and 204 of every timer period and falls at edges t = 22 + 28k.

The following table gives the names that the constraints use.

=============================== ===========================================
Object                          Name
=============================== ===========================================
DAC A divider register          u_dac_a.divider_q
DAC A clock, mux output pin     u_dac_a.u_clock_mux.u_mux, pin X
DAC B divider register          u_dac_b.divider_q
DAC B clock, mux output pin     u_dac_b.u_clock_mux.u_mux, pin X
Span clock gates                u_clk_rst.u_span_a_gate.u_icg,
                                u_clk_rst.u_span_b_gate.u_icg
Span clock gate enables         u_clk_rst.gate_open_q[0], [1]
BIST mode request flops         u_chip_regs.bist_mode_q[0], [1]
=============================== ===========================================

4.4.2 Word load and serializer
------------------------------

The serializer samples the masked ``dac_word`` (section 4.7) and ``dac_load``
on the rising DAC clock edge. At the edges t = 8 and t = 120 ``dac_load`` is
high and the word register takes ``dac_word``. These edges capture the value
that the span drives in cycles t = 7 and t = 119 (symbol cycles 5 and 117),
which lies inside the window of symbol cycles 2 to 223 where ``dac_word`` is
stable, with a stable cycle on each side of the edge. Both words of a symbol
are therefore the same ``dac_word`` unless the mask changes between the two
loads. At the other rising edges the word register shifts left by one
nibble.

The output registers take the top nibble of the word register and the frame
flag on the falling DAC clock edge. The following table gives the schedule
of one timer period, for k = 0 to 7.

=================== ==========================================================
Timer edge          Event
=================== ==========================================================
8, 120              word register loads dac_word
8 + 28k             DAC cycle k starts (rising DAC clock)
22 + 28k            outputs change to nibble k mod 4 of word k div 4, MSB
                    first; dac_x_frame is high for k = 0 and k = 4
36 + 28k            the AFE samples nibble k
=================== ==========================================================

The first nibble of the first word of symbol n starts with the DAC cycle
whose rising edge follows ``tx_sync`` of symbol n by 8 core cycles, which is
the fixed value inside the range of 4 to 32 cycles of the interface
specification. The unit testbench of the top measured 8.00 core cycles for
every first word and 120.01 for every second word (the 0.01 is the rounding
of the simulated clock). After a DAC reset the outputs are 0 until the first
load.

4.5 ADC port (adc_rx)
=====================

4.5.1 Nibble capture and framing
--------------------------------

The pin registers take ``adc_x_data`` and ``adc_x_frame`` on every rising
clk_conv edge. A nibble whose frame bit is high starts a sample and is its
most significant nibble. The next three nibbles complete it, and the
receiver then ignores nibbles until the next frame. A frame on the second,
third or fourth nibble drops the partial sample and starts a new one. With
the first nibble at the pin in clk_conv cycle c, the completed sample is in
the held data register ``held_q`` and the request toggle ``toggle_q`` flips
at clk_conv edge c + 5.

4.5.2 Crossing into clk_core
----------------------------

``toggle_q`` reaches clk_core through ``sync_bit`` (``u_toggle_sync``).
An edge detector compares the synchronized toggle with its own register, and
in the cycle after a change the output registers take ``held_q`` into
``adc_sample`` and raise ``adc_valid`` for one cycle. ``adc_valid`` is
therefore high in the cycle after the third clk_core edge that follows the
toggle (one edge more when the first stage resolves late). Two samples are
at least four clk_conv cycles (28 core cycles) apart, so ``held_q`` is always stable when clk_core reads it.

4.5.3 ADC receiver reset
------------------------

ADC_RESET[i] resets both sides of the crossing. Let the bit be set at
clk_core edge w and cleared at edge v. On the clk_core side a soft reset
register holds the synchronizer, the edge detector and the output registers
from edge w + 1 to edge v + 1. ``adc_hold`` is high from edge w + 1 to edge
v + 2 and during the core reset, and ``adc_valid`` is low throughout. The bit
reaches clk_conv through ``u_reset_sync``, and a second soft reset register
there holds the pin registers, the framing logic and the toggle from the
third clk_conv edge after the setting write to the third clk_conv edge after
the clearing write. The toggle, the synchronizer and the edge detector all
reset to 0, so no sample is produced by a reset.

The first sample after the release is the first frame whose first nibble is
at the pin in the clk_conv cycle that starts with the releasing edge, or
later. A frame that started earlier is dropped.

4.6 Register ring (ring_if)
===========================

4.6.1 Ring side
---------------

The pin registers take ``ring_in_data`` and ``ring_in_frame`` on every rising
clk_ring edge. One 48-bit shift register serves both directions. A frame bit
starts reception with that bit as bit 47, and the request is complete when
48 bits have been shifted in. A frame bit during reception drops the partial
request and starts a new one without an error. The complete request is held
in the shift register, and the request toggle flips with the last shift.
Reserved bit 44 is not used.

When the response toggle arrives, the shift register loads
{error, write, target, address, read data} and shifts it out MSB first, with
``ring_out_frame`` high on bit 47 only. After the last bit both outputs are 0.

The ring side is busy from the edge that completes a request until two
cycles after the last response bit. A frame bit seen while it is busy is
dropped and flips the overrun toggle, which sets BUS_ERROR.overrun. Taken at
the pins, a request frame that starts in the cycle after the request's last
bit, or in any later cycle up to and including the cycle of the response's
last bit, is an overrun. A frame that starts in the cycle after the last
response bit is received.

4.6.2 Bus master
----------------

The request toggle and the overrun toggle reach clk_core through
``u_request_sync`` and ``u_overrun_sync``. In the cycle after the
synchronized request toggle changes, the bus registers take write, target,
address and write data from the held shift register. In the next cycle the
master decides, in this order:

#. Target 3 is answered with an error and sets BUS_ERROR.reserved.
#. A span target that is disabled or in soft reset is answered with an error
   and sets BUS_ERROR.disabled.
#. Otherwise the master raises the target's request and holds it, with
   ``reg_we``, ``reg_addr`` and ``reg_wdata``, until ``reg_ack``.

The request drops in the cycle after the acknowledge. A request that has
been high for 1024 cycles without an acknowledge drops in the next cycle and
is answered with an error, setting BUS_ERROR.time-out. The time-out applies
to the chip registers too, which always answer in one cycle. An error and a
write both answer with read data 0. The master writes the response error
bit and read data into held registers and flips the response toggle in one
edge, and the toggle reaches clk_ring through ``u_response_sync``. An
acknowledge that a span gives after its time-out is not seen, because the
master looks at the acknowledge only while it waits.

4.6.3 Response timing
---------------------

The following table gives the schedule of a chip register read. The last
request bit is at the pin in clk_ring cycle c.

=========================== ===================================================
Point                       Cycle
=========================== ===================================================
request toggle flips        clk_ring edge c + 2
bus registers loaded        third clk_core edge after it
target request high         one clk_core cycle later
response toggle flips       after the acknowledge, two clk_core cycles later
                            for the chip registers
first response bit at pin   clk_ring cycle c + 6 when the clk_core part takes
                            less than one clk_ring cycle
=========================== ===================================================

A span access adds its acknowledge time. On the ring side the first
response bit is at the pin from the fourth clk_ring edge after the response
toggle flips. The longest case is the
time-out, with 1024 core cycles (8.84 us, 110.5 ring cycles) of request. The
unit testbench of the top measured 6 ring cycles for chip register accesses
and 116 for a time-out, within the 160 cycles of the interface
specification.

4.6.4 Interrupt
---------------

``ring_irq`` is the chip registers' interrupt register, synchronized into
clk_ring by ``u_irq_sync`` and registered once more on clk_ring before the
pad. It follows the interrupt register by three clk_ring edges.

4.7 Chip registers (chip_regs)
==============================

The chip registers are the register map of section 3 of the interface
specification. An access is taken in the first cycle of a request. A write
takes effect at the edge that ends that cycle, and a read captures the value
before the write. ``reg_ack`` is high in the next cycle with the read data.
Address bits are decoded in full, so only addresses 0x000 to 0x007 hold
registers. The following table gives the behaviour that the map leaves to
the design.

============ =================================================================
Register     Behaviour
============ =================================================================
IRQ_STATUS   Bits 0 and 1 are the masked span interrupts registered once on
             clk_core. Bit 2 is the OR of the BUS_ERROR bits.
BUS_ERROR    Each bit is set by its event and cleared by a write of 1. An
             event in the cycle of a clearing write leaves the bit set.
irq          The OR of the bits of IRQ_STATUS AND IRQ_MASK, registered on
             clk_core. It drives ``ring_irq`` (section 4.6.4).
BIST_MODE    The flops ``bist_mode_q[1:0]`` drive the spans' ``bist_mode``
             ports directly.
SPAN_ENABLE  Drives the spans' ``enable`` ports directly.
============ =================================================================

4.8 Span wiring and masks
=========================

The store link runs crosswise between the spans, both spans take ``tx_sync``
from the timer, and both take ``reg_we``, ``reg_addr`` and ``reg_wdata`` from
the bus master with a request of their own. ``scan_in[0]`` and
``scan_in[1]`` feed spans A and B, and

   scan_out[i] = scan_mode AND span scan_out

so the scan outputs are low unless ``scan_mode`` is 1.

A span is active while SPAN_ENABLE[i] is 1 and SPAN_RESET[i] is 0, taken
from the register bits. While a span is not active the top forces its
``reg_ack``, ``irq``, ``xs_ok_out`` and ``dac_word`` to 0 where they enter
the bus master, IRQ_STATUS, the other span's ``xs_ok_in`` and the DAC word
register. The mask follows the register bits in the cycle after the write,
one cycle ahead of the span's reset, so a span going into soft reset is
masked before its outputs move. The mask is not aligned to the symbol, so a
span enabled between timer cycles 8 and 120 sends one word 0 and one word of
its ``dac_word`` in that symbol. ``xs_data_out`` and ``xs_req_out`` are not
masked, because the partner ignores the data while ``xs_ok_in`` is 0 and a
span stops its requests before it is idle or reset. The mask of a span
enabled again lifts before the span's clock runs, so its ``xs_ok_out`` must
already read 0 then. The store clears it in its last clock edge before the
disable stops the store clock.

4.9 Pad ring (pad_ring)
=======================

The pad ring holds the 55 pads of section 1 of the interface specification:
``sg13g2_IOPadIn`` for the 20 input pins, ``sg13g2_IOPadOut30mA`` for the 17
output pins, and 18 supply pads kept with ``keep``. Signal pads are named
``u_pad_`` and the pin, with bus bits written out (``u_pad_adc_a_data0``).
The supply pads are ``u_pad_vdd_``, ``u_pad_vss_``, ``u_pad_iovdd_`` and
``u_pad_iovss_`` with the edge name, and on the south edge
``u_pad_vdd_south0``, ``u_pad_vdd_south1``, ``u_pad_vss_south0`` and
``u_pad_vss_south1``. Corners and I/O fillers are placed by the flow.

The supply pins of every pad (``iovdd``, ``iovss``, ``vdd``, ``vss``) are
left unconnected in RTL for the flow's global connections. The kit's
Verilog declares them inout, and Yosys and Verilator accept them open.
The kit's Verilog also declares the ``pad`` pin inout, which Verilator
rejects on a chip input, so simulation and lint take the pad models with
the pin directions of the kit's Liberty (``pad`` an input of
``sg13g2_IOPadIn`` and an output of ``sg13g2_IOPadOut30mA``).

4.10 Crossings
==============

Every crossing goes through a two-stage ``sync_bit`` or ``reset_sync``, or
is held data read when a synchronized toggle changes. No logic sits between
the stages, and no path ends on a first stage. The following table gives
the crossings.

=============================== =========== =========== =======================
Signal                          From        To          Scheme
=============================== =========== =========== =======================
rst_n                           pad         every       reset_sync in
                                            domain      u_clk_rst
u_adc_x.toggle_q                clk_conv    clk_core    u_adc_x.u_toggle_sync
u_adc_x.held_q                  clk_conv    clk_core    held data, qualified
                                                        by u_toggle_sync
ADC_RESET[i]                    clk_core    clk_conv    u_adc_x.u_reset_sync
u_ring_if.request_toggle_q      clk_ring    clk_core    u_request_sync
u_ring_if.frame_q               clk_ring    clk_core    held data, qualified
                                                        by u_request_sync
u_ring_if.overrun_toggle_q      clk_ring    clk_core    u_overrun_sync
u_ring_if.response_toggle_q     clk_core    clk_ring    u_response_sync
u_ring_if.response_error,       clk_core    clk_ring    held data, qualified
u_ring_if.response_rdata                                by u_response_sync
u_chip_regs.irq                 clk_core    clk_ring    u_irq_sync
dac_word, dac_load              clk_core    clk_dac_x   none, the DAC clock
                                                        is generated from
                                                        clk_core
=============================== =========== =========== =======================

The synchronizers of ``ring_if`` are ``u_ring_if.u_request_sync``,
``u_ring_if.u_overrun_sync``, ``u_ring_if.u_response_sync`` and
``u_ring_if.u_irq_sync``.

Assertions in ``ring_if`` check that the held request does not change while
the ring side waits for its response, that a response toggle comes only for
a request, and that no request toggle arrives while the bus master is busy.

4.11 Decisions
==============

The following table gives the points that the interface specification
leaves open or states otherwise, and what the design does.

=============================== ===============================================
Point                           Design
=============================== ===============================================
DAC word timing                 The first DAC cycle of symbol n rises 8 core
                                cycles after tx_sync of symbol n.
Span mask timing                Follows the register bits, not the symbol.
First tx_sync                   One cycle after the core reset releases.
Time-out                        Also covers the chip registers, which never
                                reach it.
=============================== ===============================================
