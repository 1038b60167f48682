=============================
H2R Regenerator Interface
=============================

1. Chip Pins
============

The chip has 55 pads: 37 signal pads and 18 supply pads. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. The following
table gives the signal pads.

=================== ===== ===== ========== ====================================
Pin                 Dir   Edge  Clock      Function
=================== ===== ===== ========== ====================================
clk_core            in    N                Core clock, 115.88 MHz
clk_conv            in    N                Converter clock, 16.384 MHz
clk_ring            in    N                Register ring clock, 12.5 MHz
rst_n               in    N     async      Chip reset, active low
adc_a_data[3:0]     in    W     clk_conv   Span A ADC nibble
adc_a_frame         in    W     clk_conv   Span A ADC frame
dac_a_data[3:0]     out   W     dac_a_clk  Span A DAC nibble
dac_a_frame         out   W     dac_a_clk  Span A DAC frame
dac_a_clk           out   W                Span A DAC clock, clk_core / 28
adc_b_data[3:0]     in    E     clk_conv   Span B ADC nibble
adc_b_frame         in    E     clk_conv   Span B ADC frame
dac_b_data[3:0]     out   E     dac_b_clk  Span B DAC nibble
dac_b_frame         out   E     dac_b_clk  Span B DAC frame
dac_b_clk           out   E                Span B DAC clock, clk_core / 28
ring_in_data        in    S     clk_ring   Register ring request data
ring_in_frame       in    S     clk_ring   Register ring request frame
ring_out_data       out   S     clk_ring   Register ring response data
ring_out_frame      out   S     clk_ring   Register ring response frame
ring_irq            out   S     clk_ring   Interrupt, active high
scan_en             in    S                Scan shift enable
scan_mode           in    S                Scan test mode
scan_in[1:0]        in    S                Scan chain inputs
scan_out[1:0]       out   S                Scan chain outputs, low unless
                                           scan_mode is 1
=================== ===== ===== ========== ====================================

Each edge carries one VDD, VSS, IOVDD and IOVSS pad, and the south edge
carries a second VDD and VSS. The five VDD and five VSS pads are the only
core supply.

1.1 ADC port
------------

An ADC sample is 16 bits in four nibbles on consecutive ``clk_conv``
cycles, most significant nibble first, with ``adc_x_frame`` high on the
first nibble. A frame starts every eight ``clk_conv`` cycles (2.048 MS/s).
Inputs are valid 24 ns after the rising ``clk_conv`` edge at the pin and
are sampled on the next rising edge. A frame high on any nibble other than
the first is taken as the start of a new sample, so the receiver
resynchronizes on the frame.

1.2 DAC port
------------

``dac_x_clk`` is ``clk_core`` divided by 28 (241.63 ns). A DAC word is 16
bits in four nibbles, most significant first, with ``dac_x_frame`` high on
the first nibble. Two words are sent per symbol (eight ``dac_x_clk``
cycles), both equal to the span's ``dac_word`` of that symbol. The outputs
change on the falling edge of ``dac_x_clk`` and the AFE samples them on
the rising edge. The first nibble of the first word of symbol n starts
with the first ``dac_x_clk`` cycle whose rising edge follows ``tx_sync`` of
symbol n by 4 to 32 core cycles, fixed by the design.

1.3 Register ring
-----------------

The host sends a request frame on ``ring_in_data`` and the chip answers
with a response frame on ``ring_out_data``. Both are 48 bits long, most
significant bit first, one bit per ``clk_ring`` cycle, with the frame
signal high on the first bit only. Inputs are valid 40 ns after the rising
``clk_ring`` edge and outputs change 40 ns or less after it.

The following table gives the request frame.

======== ==================================================================
Bits     Field
======== ==================================================================
47       Write (1) or read (0)
46:45    Target: 0 chip registers, 1 span A, 2 span B, 3 reserved
44       Reserved, 0
43:32    Register word address
31:0     Write data, 0 for a read
======== ==================================================================

The following table gives the response frame.

======== ==================================================================
Bits     Field
======== ==================================================================
47       Error
46       Write, as requested
45:44    Target, as requested
43:32    Register word address, as requested
31:0     Read data; 0 for a write or an error
======== ==================================================================

The response starts within 160 ``clk_ring`` cycles of the last request
bit. The host must wait for the end of a response before it sends the
next request. A request frame that starts before the previous response has
ended is dropped and sets BUS_ERROR.overrun. A request to target 3, to a
span that is disabled or in soft reset, or to a span that does not answer
within 1024 core cycles, is answered with the error bit and read data 0,
and sets the matching BUS_ERROR bit.

A frame signal that is high again while a request is received restarts
the reception at that bit, and no error is set. Bit 44 of the request is
not checked. ``ring_irq`` is given in section 3.

2. Span Partition Ports
=======================

Every port of ``h2r_span`` is on ``clk_core`` and is registered inside the
span, except ``clk_core``, ``rst_n``, ``scan_en``, ``scan_mode`` and
``bist_mode``. The following table gives the ports.

=============== ===== ===== ===================================================
Port            Dir   Width Function
=============== ===== ===== ===================================================
clk_core        in    1     Span clock, gated at the top
rst_n           in    1     Span reset, active low, released synchronously
adc_sample      in    16    ADC sample, valid with adc_valid
adc_valid       in    1     One-cycle pulse per new ADC sample
adc_hold        in    1     High while the ADC receiver is in reset
dac_word        out   16    DAC word of the current symbol
tx_sync         in    1     One-cycle pulse every 224 cycles
reg_req         in    1     Register request, held until reg_ack
reg_we          in    1     Write request
reg_addr        in    12    Register word address
reg_wdata       in    32    Write data
reg_rdata       out   32    Read data, valid with reg_ack
reg_ack         out   1     One-cycle acknowledge
xs_req_out      out   1     Triplet request to the other span's store
xs_data_in      in    3     Triplet from the other span's store
xs_ok_in        in    1     High when xs_data_in is payload, low for fill
xs_req_in       in    1     Triplet request from the other span's encoder
xs_data_out     out   3     Triplet toward the other span's encoder
xs_ok_out       out   1     High when xs_data_out is payload
enable          in    1     Span enable from the chip registers
bist_mode       in    1     BIST mode request from the chip registers
irq             out   1     Span interrupt, active high
idle            out   1     High while the span is in idle mode with no
                            access in flight and its transmit history
                            holds only zeros
scan_en         in    1     Scan shift enable
scan_mode       in    1     Scan test mode
scan_in         in    1     Scan chain input
scan_out        out   1     Scan chain output
=============== ===== ===== ===================================================

2.1 Register bus
----------------

The top holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable until the span answers with a one-cycle ``reg_ack``, and drops
``reg_req`` in the cycle after the acknowledge. Read data is valid with
``reg_ack``. A span register answers within 4 cycles and a tap window
within 240 cycles. A new request may start two cycles after an
acknowledge.

2.2 Store link
--------------

The encoder of the reading span asserts ``xs_req_out`` for one cycle at
symbol cycle 8 of each symbol in data mode. The writing span's store
answers by updating ``xs_data_out`` and ``xs_ok_out`` within three cycles
and holds them until the next request. A store that is held empty answers
fill at once, without a request. The reader registers ``xs_data_in`` and
``xs_ok_in`` at symbol cycle 16.

2.3 Enable and idle
-------------------

When ``enable`` falls, ``span_ctrl`` lets every access in flight finish,
enters idle mode in any mode it was in, stops requesting triplets, and then
raises ``idle`` once its transmit history holds only zeros, which is 192
symbols after the last symbol in training or data mode. The top closes the
span's clock gate only while both ``enable`` is low and ``idle`` is high,
and opens it when ``enable`` rises. The history therefore loses no symbol
while the clock is stopped. A span that is enabled again starts in idle
mode with its taps as they were, and may return to data mode without a new
training.
While ``enable`` is low, writes to MODE are ignored.

3. Chip Registers
=================

The chip registers are target 0 of the ring and sit in ``chip_regs`` on
``clk_core``. An access is taken in the first cycle of ``reg_req`` and is
acknowledged one cycle later, so a write takes effect in the cycle of its
acknowledge. Only the bits listed below are stored. Other bits read 0 and
ignore writes, and so do the unlisted addresses 0x008 to 0xFFF.

The following table gives the access types of both register maps.

====== ========================================================================
Access Meaning
====== ========================================================================
RO     Read only, writes are ignored
RW     Read and write, reads return the value written
W1C    A write of 1 clears the bit, and an event in the same cycle sets it
WC     Any write clears the field, whatever the data
WO     A write acts once, reads return 0
====== ========================================================================

The following table gives the chip registers.

======= =========== ====== ========= ====== ========== ====================================
Address Register    Bits   Field     Access Reset      Behavior
======= =========== ====== ========= ====== ========== ====================================
0x000   CHIP_ID     [31:0] id        RO     0x48325201 Chip identifier
0x001   SPAN_ENABLE [0]    span_a    RW     0          Span A ``enable``. While 0, span A's
                                                       MODE is held at idle, and its clock
                                                       stops once the span reports idle
                                                       (section 2.3).
0x001   SPAN_ENABLE [1]    span_b    RW     0          Span B ``enable``, as span_a
0x002   SPAN_RESET  [0]    span_a    RW     0          Span A soft reset. The span's reset
                                                       is asserted one cycle after a write
                                                       of 1, held while the bit is 1 and
                                                       released one cycle after a write of
                                                       0. The span then clears its SRAMs
                                                       (section 4).
0x002   SPAN_RESET  [1]    span_b    RW     0          Span B soft reset, as span_a
0x003   BIST_MODE   [0]    span_a    RW     0          Span A BIST mode request, accepted
                                                       as section 5.2 gives
0x003   BIST_MODE   [1]    span_b    RW     0          Span B BIST mode request
0x004   ADC_RESET   [0]    adc_a     RW     0          ADC receiver A soft reset, held
                                                       while 1. It reaches ``clk_conv``
                                                       through a synchronizer.
0x004   ADC_RESET   [1]    adc_b     RW     0          ADC receiver B soft reset
0x005   IRQ_STATUS  [0]    span_a    RO     0          Span A ``irq``, registered. It is 0
                                                       while span A is disabled or in soft
                                                       reset, and is cleared in span A's
                                                       IRQ_STATUS.
0x005   IRQ_STATUS  [1]    span_b    RO     0          Span B ``irq``, as span_a
0x005   IRQ_STATUS  [2]    bus_error RO     0          OR of the BUS_ERROR bits
0x006   IRQ_MASK    [2:0]  mask      RW     0          Enables of the IRQ_STATUS bits on
                                                       ``ring_irq``
0x007   BUS_ERROR   [0]    disabled  W1C    0          A request to a span that is disabled
                                                       or in soft reset
0x007   BUS_ERROR   [1]    timeout   W1C    0          A span access that timed out
                                                       (section 1.3)
0x007   BUS_ERROR   [2]    reserved  W1C    0          A request to target 3
0x007   BUS_ERROR   [3]    overrun   W1C    0          A request frame dropped because it
                                                       started before the previous response
                                                       ended
======= =========== ====== ========= ====== ========== ====================================

``ring_irq`` is the OR of IRQ_STATUS AND IRQ_MASK, registered on
``clk_core``, then passed through a two-stage synchronizer and a register
on ``clk_ring``. It therefore follows a status bit by one core cycle and
two to three ``clk_ring`` edges. A span that is disabled or in soft reset
while its access is in flight has its acknowledge masked, so that access
ends as a time-out and sets BUS_ERROR[1].

4. Span Registers
=================

The span registers are targets 1 and 2 of the ring and sit in ``span_ctrl``
on the span's clock. A register is acknowledged two cycles after
``reg_req`` rises at the span's port, and a tap window as section 2.1
gives.
The span receives bits [23:0] of the write data. Only the bits listed below
are stored, and other bits read 0 and ignore writes. The unlisted addresses
0x010 to 0x0FF, 0x300 to 0x3FF and 0x600 to 0xFFF read 0, ignore writes and
are acknowledged at once.

The following table gives the span registers.

=========== =========== ====== ============= ====== ========== ====================================
Address     Register    Bits   Field         Access Reset      Behavior
=========== =========== ====== ============= ====== ========== ====================================
0x000       SPAN_ID     [31:0] id            RO     0x00000001 Span identifier
0x001       MODE        [1:0]  request       RW     0          Requested mode: 0 idle, 1 training,
                                                               2 data. The span takes it at the
                                                               next symbol boundary, and
                                                               STATUS.mode gives the mode in force.
                                                               A write of 3 is ignored, and so is a
                                                               write while ``enable`` is low or
                                                               BIST mode is accepted. While
                                                               ``enable`` is low the field is held
                                                               at 0.
0x002       STATUS      [1:0]  mode          RO     0          Mode in force
0x002       STATUS      [2]    idle          RO     0          The span is in idle mode with no
                                                               mode change pending, its SRAM
                                                               initialization has ended and no BIST
                                                               run or tap access is in flight. The
                                                               span's ``idle`` output also waits
                                                               for 192 idle symbols (section 2.3).
0x002       STATUS      [3]    bist_accepted RO     0          BIST mode accepted (section 5.2)
0x002       STATUS      [4]    bist_running  RO     0          BIST run in progress
0x002       STATUS      [5]    bist_done     RO     0          Set at the end of a BIST run,
                                                               cleared at the start of the next
0x002       STATUS      [6]    bist_fail     RO     0          OR of BIST_RESULT. It rises at the
                                                               first miscompare of a run.
0x002       STATUS      [7]    store_running RO     0          Elastic store running
0x002       STATUS      [8]    rc_fresh      RO     0          Rate converter output fresh
0x003       ADAPT       [3:0]  period        RW     8          Data-mode adaptation period N. A
                                                               write of 0 is stored as 1.
0x004       MU          [3:0]  mu_echo       RW     8          Echo step size shift
0x004       MU          [7:4]  mu_ffe        RW     0xA        FFE step size shift
0x004       MU          [11:8] mu_dfe        RW     0xC        DFE step size shift
0x005       LOOP        [3:0]  kp            RW     4          Timing loop proportional shift
0x005       LOOP        [7:4]  ki            RW     6          Timing loop integral shift
0x005       LOOP        [11:8] rc_shift      RW     0          Rate converter loop shift
0x006       SLIP_COUNT  [15:0] count         WC     0          Store slips, stopping at 0xFFFF. A
                                                               slip in the cycle of a clearing
                                                               write is lost.
0x007       STORE_FILL  [4:0]  fill          RO     0          Triplets in the store, 0 to 16
0x008       IRQ_STATUS  [0]    slip          W1C    0          Store slip
0x008       IRQ_STATUS  [1]    bist_done     W1C    0          End of a BIST run
0x009       IRQ_MASK    [1:0]  mask          RW     0          Enables of the IRQ_STATUS bits on
                                                               ``irq``
0x00A       BIST_CTRL   [0]    start         WO     0          A write of 1 starts a BIST run while
                                                               BIST mode is accepted and no run is
                                                               in progress, and is ignored
                                                               otherwise. The start clears
                                                               BIST_RESULT and STATUS.bist_done.
0x00B       BIST_RESULT [4:0]  fail_map      RO     0          SRAMs that failed the last run: [0]
                                                               ``u_tap[0]``, [1] ``u_tap[1]``, [2]
                                                               ``u_hist``, [3] ``u_eq``, [4]
                                                               ``u_rcbuf``
0x00C       ECHO_COUNT  [31:0] count         RO     0          Echo-cancelled samples, wrapping
0x00D       DECISIONS   [31:0] count         RO     0          Far-end symbols decided, wrapping
0x00E       TIMING_FREQ [31:0] freq          RO     0x01000000 Timing recovery NCO frequency word,
                                                               unsigned 8.24 in input periods
0x00F       RC_FREQ     [31:0] freq          RO     0x01FABBBA Rate converter frequency word f,
                                                               unsigned 8.24 (nominal 33,209,274)
0x100-0x1FF TAP0        [23:0] tap           RW     none       Word (address - 0x100) of
                                                               ``u_tap[0]``
0x200-0x2FF TAP1        [23:0] tap           RW     none       Word (address - 0x200) of
                                                               ``u_tap[1]``
0x400-0x5FF EQ          [23:0] tap           RW     none       Word (address - 0x400) of ``u_eq``
=========== =========== ====== ============= ====== ========== ====================================

The MU and LOOP fields reach the units in the cycle after the write's
acknowledge. ECHO_COUNT and DECISIONS count only while their unit is
clocked. TIMING_FREQ is 2^24 plus the loop's 17-bit signed offset, and the
loop keeps it within 2^24 +- 2^15. RC_FREQ changes once per slot. The
``irq`` output is the OR of IRQ_STATUS AND IRQ_MASK, registered. After
reset (``rst_n`` or a span soft reset) STATUS reads 0x004 in idle mode once
the SRAM initialization has ended. In a later idle period rc_fresh,
bist_done and bist_fail keep their last values (after an activation STATUS
reads 0x104, for example).

The tap window words hold 24-bit taps in bits [23:0], sign-extended on
read. A write stores bits [23:0] and is acknowledged with read data 0. The
word maps are given in the design specification (sections 3.4 and 3.11).
While BIST mode is accepted, a tap window access is answered at once with
read data 0 and the write is dropped. The SRAM contents are not cleared by
any reset, and an SRAM word reads as written. After ``rst_n`` and after a
span soft reset, ``span_ctrl`` clears every word of the five SRAMs to 0 and
then writes the FFE cursor tap (word 8 of ``u_eq``) to the gain of 4.0
(0x200000). This initialization takes at most 520 cycles, and a register
access that arrives during it is acknowledged after it ends.

``make regmap-check`` runs the chip's RTL in Icarus and makes 166 ring
accesses from the tables of sections 3 and 4: every register of both
targets at reset, a write of all ones to each register by its access type,
the unlisted words, the sign extension of the tap windows, the error
responses and the first access after a span soft reset. It passes on the
frozen RTL. It does not exercise the events that need traffic or a BIST
run, such as the counters, the interrupt events and a BIST start. The
testbench reads every register at reset except BIST_CTRL, TIMING_FREQ and
RC_FREQ (test ``idle``).

5. Collisions and Order
=======================

5.1 Host tap access against the datapath
----------------------------------------

A host access to a tap window waits for a cycle that the schedule leaves
free. For ``u_tap[0..1]`` these are slot cycles 104 to 111. For ``u_eq`` the
host has the lowest priority on port B, after the precoder reads and the
write-back queue. A host write lands between two sweeps of the same phase.
The next sweep reads the host's value and adapts from it. A host read
returns the value of the last write-back before it. The order of a host
access and a datapath access to the same word is therefore defined by the
schedule, and the host never sees a half-updated word.

5.2 BIST against function
-------------------------

BIST mode is accepted only while the span is in idle mode. A BIST_MODE
bit that rises while the span is training or in data mode is not accepted
until the span is idle, and STATUS.bist_accepted stays 0. While BIST mode is
accepted, writes to MODE are ignored and the tap windows answer read data 0.
Every SRAM port is held without access for at least one cycle on each side
of a ``BIST_EN`` edge, and the engine starts two cycles after it. This
holds across ``rst_n`` and a span soft reset at any time, in a run and in
the SRAM initialization too. A BIST run takes about 12,000 cycles and
leaves the tap SRAM contents undefined, so the host must rewrite the taps
after BIST. The transmit history (``u_hist``) holds 0 after a run.

5.3 Span enable, soft reset and mode changes in traffic
-------------------------------------------------------

A mode change is taken at the next symbol boundary. A change from data to
another mode stops the store requests at once, so the other span's store
becomes inactive after two symbols and is held empty. It also stops the
span's own decoding, and its own store is held empty and answers fill. A
disable in any mode follows section 2.3, and the store of a disabled span
answers fill as well. A span soft reset clears every register of the span
at once. While a span is disabled or in reset, the top masks its
``reg_ack``, ``irq``, ``xs_ok_out`` and ``dac_word`` to 0, so the other
span's encoder sends fill and the DAC sends 0.

After every entry to data mode, including a return after a stop or a
disable, the span's store drops the decoder's first triplets, which decide symbols
from before the stop (Design Specification, section 3.9), and then fills
to 8 before it answers payload.
The other span's encoder sends fill until then, and never payload that
reached the span before the stop.

5.4 First access after each reset
---------------------------------

The following table gives the first access that is accepted after each
reset ends.

=================== ===========================================================
Reset               First access
=================== ===========================================================
rst_n               A request frame whose first bit is driven in the
                    ``clk_ring`` cycle that begins with the second rising
                    ``clk_ring`` edge after ``rst_n`` rises, and is sampled on
                    the third, is received. A frame that starts earlier is
                    dropped. Span accesses are answered after the span's SRAM
                    initialization.
Span soft reset     A ring access to the span in the first cycle after
                    SPAN_RESET is cleared is answered once the SRAM
                    initialization ends.
ADC receiver reset  The first frame that starts after ADC_RESET is cleared and
                    its synchronizer releases is received.
=================== ===========================================================

6. Resets
=========

``rst_n`` resets every domain through a synchronizer per domain with
asynchronous assertion and synchronous release. In scan mode each domain
takes its reset straight from the pad. The following table gives what
each reset clears and what the other domains see.

=================== ========================== ================================
Reset               Clears                     Seen by the other domains
=================== ========================== ================================
rst_n               every register             every domain is in reset
Span soft reset     every register of one span the other span's encoder
                                               reads fill; the span's own
                                               outputs are masked at the top
ADC receiver reset  the ADC receiver and both  the span sees ``adc_hold`` high
                    sides of its crossing      and no ``adc_valid``
=================== ========================== ================================

During an ADC receiver reset its span decodes no received signal. The
rate converter gives 0 until it holds only samples taken after the reset,
so the payload that the far end sends in that time is lost, and none of
the payload received before the reset is sent a second time.

No port accepts a transfer while the logic behind it is in reset. An ADC
frame during an ADC receiver reset is dropped, a ring frame during the ring
domain's reset is dropped, and a span access during a span soft reset is
answered at the top with an error.
