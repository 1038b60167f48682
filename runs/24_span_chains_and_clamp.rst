====================================================
Run 24: rebuffer chains and the clamp beside u_rcbuf
====================================================

Run 24 was the first span run on the RTL with the BIST compare formed in
each SRAM wrapper from three registered control bits (commit 35d667c),
with the clock and reset pins within 60 um of the inner corner, repair
margins of 0.2 ns setup, 0.1 ns hold and 20% slew and capacitance, clock
nets of fanout over 8 split after the tree, and the inputs' least delay at
zero in every mode. It was stopped twice and ended at global route.

Clock tree: the split crashed
=============================

The first attempt stopped in the hook after the tree::

    source /work/main/flow/scripts/post_cts.tcl
    Signal 11 received
     3# odb::_dbBlock::makeNewName[abi:cxx11](odb::dbModInst*, char const*, ...)
     5# odb::dbInsertBuffer::checkAndCreateBuffer()

``insert_buffer`` without ``-buffer_name`` crashes in this build; the
split names its buffers ``h2r_clock_split_N`` since. It then split four
nets, each a root of 16 clock pins (``sg13g2_buf_16``), into two groups.

Clock tree: repair stopped at -1.60 ns
======================================

The repair after the tree started at -2.007 ns and stopped at -1.598 ns
on ``u_tx_encoder.u_multiply.partial_high[6]``. The path report written
before that repair (``4_cts_pre_repair_paths.rpt``) shows 40
``sg13g2_buf_1`` cells named ``rebuffer7136`` to ``rebuffer7176`` in series
ahead of the register, 5.5 ns of the path::

     1    0.01    0.10    0.23    8.08 ^ rebuffer7176/X (sg13g2_buf_1)
     1    0.01    0.10    0.18    8.26 ^ rebuffer7175/X (sg13g2_buf_1)
     ...
     1    0.01    0.07    0.13   13.03 ^ rebuffer7136/X (sg13g2_buf_1)
                  0.11    0.00   13.22 ^ u_tx_encoder.u_multiply.partial_high[6]$_DFFE_PP_/D

The placement repair (``3_6_place_repair_timing``) had inserted the 203
``rebuffer`` cells of the placed database; 105 of them stood in chains of
three or more. The hook after the tree now removes every such chain
before its repair (``flow/scripts/post_cts.tcl``); the repair then ended
at +0.010 ns setup and +0.100 ns hold.

Global route: 3,412 overflow
============================

Global route ended with overflow on every layer::

    Metal2          213440        113445           53.15%             1 / 13 / 811
    Metal3          327504        153210           46.78%            12 /  1 / 500
    Metal4          214791         72564           33.78%             1 / 18 / 1700
    Metal5          322503         66595           20.65%             6 /  2 / 401
    Total          1078238        405814           37.64%            20 / 34 / 3412

The congestion report placed the overflow in the rows just above
``u_rcbuf`` (y 100 to 200 um, x 400 to 900 um), a third of it in gcells of
no capacity over the SRAM. The cell area per 100 um square of the
database after global placement was 161% and 115% there
(``u_viterbi`` and ``u_rate_conv``). The cause was the hook after global
placement: every ctrl cell that global placement had put beside
``u_rcbuf``, below the ctrl channel's box, was moved onto the box's lower
edge at y = 163.64 um. The hook now leaves a cell that lies in no
channel's height where it is when its own channel is the nearest, and
maps only cells that lie in another channel's height (run 25).
