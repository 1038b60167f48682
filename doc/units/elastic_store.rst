==============================
3.9.1 Elastic Store Operation
==============================

The elastic store is a 16-entry array of 3-bit triplets with a read
pointer, a write pointer and a 5-bit fill (0 to 16). Its writer is the
span's own ``viterbi`` and its reader is the other span's ``tx_encoder``
through the ``xs_`` ports. It runs on the store clock group, which is on
whenever the span is enabled. Every register has an asynchronous reset
except the triplet array, whose entries are always written before they are
read.

The span is stopped while its ``mode`` is not 2 (data) or its registered
``enable`` is low. The store clock stops two cycles after ``enable`` falls
at the span port, while ``mode`` can still be 2, so the store takes the
low ``enable`` in its last clock edge as a stop.

3.9.1.1 Store states
--------------------

The store has three states. The following table gives them.

=========== =============================================== ==============
State       Behavior                                        store_running
=========== =============================================== ==============
Inactive    Held empty (fill 0, both pointers 0), writes    0
            dropped, fill answered, no slip counted
Filling     Writes stored, every request answered with fill 0
Running     Every request pops the oldest triplet           1
=========== =============================================== ==============

The store leaves reset in the inactive state.

3.9.1.2 Reader activity
-----------------------

A 9-bit timer is loaded with 448 in the cycle after each ``xs_req_in`` seen
by the store and counts down to 0. A request seen in cycle r keeps the
reader active through cycle r + 448. If no further request is seen by then,
the store is inactive from cycle r + 449, with fill 0. Requests every 224
cycles keep the reader active.

3.9.1.3 Rules per cycle
-----------------------

In each cycle the store takes the request (the registered ``xs_req_in``) and
the write (``triplet_valid`` while the span is not stopped, the discard of
section 3.9.1.4 is complete and the store is not inactive) in the order
below. The new fill, pointers and state are taken at the end of the cycle.

1. Hold. If the timer is 1 and no request is present, or the span is
   stopped, the store becomes inactive, answers fill and does nothing else
   in that cycle.
2. Request. In the inactive state the request moves the store to filling
   and is answered with fill. In the filling state it is answered with fill.
   In the running state at fill 1 to 16 it pops the oldest triplet. In the
   running state at fill 0 it is an underflow slip, it is answered with
   fill, and the store returns to filling.
3. Write. A write sees the fill after the pop of the same cycle. In the
   running state at fill 16 with no pop it is an overflow slip: the 8 oldest
   triplets are dropped and the new triplet is then stored, so the fill
   after the slip is 9. Otherwise the triplet is stored. A write that brings
   the fill to 8 in the filling state moves the store to running.

A request and an underflow in the same cycle as a write are therefore
answered with fill, and the write is stored as the first triplet of the new
fill. The overflow keeps the payload contiguous, because the dropped
triplets are the oldest and the new one follows the newest that was kept.

Each slip gives a one-cycle ``slip`` strobe in the cycle after it, which
``span_ctrl`` counts in SLIP_COUNT and takes into IRQ_STATUS.slip.

3.9.1.4 Discard after a stop
----------------------------

A 5-bit count of the decoder's triplets is cleared in every cycle in which
the span is stopped, and then counts each ``triplet_valid`` up to 28, where
it stays. The triplets counted are dropped, and the discard is complete at
28. The count runs whatever the reader does, so a reader that arrives late
finds the discard already complete.

The decoder's clock runs only in data mode, so after a stop its survivor
memory still holds 16 symbols from before it. The receive chain also
restarts on the samples it held, so the next few decisions are on symbols
from before the stop as well (up to 9 in top-level simulation). The 28
dropped triplets cover both, and the triplets that follow are new
decisions, though the first of them can be wrong while the decoder and the
descrambler converge. After reset the same discard drops the triplets of
the reset survivor memory.

3.9.1.5 Reader port timing
--------------------------

The following table gives the timing at the span ports, with cycle t the
cycle in which ``xs_req_in`` is high at the port.

=============== ===========================================================
Cycle           Event
=============== ===========================================================
t               ``xs_req_in`` high at the port
t + 1           Request seen by the store (boundary register)
t + 2           ``xs_data_out`` and ``xs_ok_out`` hold the answer
=============== ===========================================================

A pop answers the triplet with ``xs_ok_out`` = 1, and fill is answered as
triplet 000 with ``xs_ok_out`` = 0. Both outputs hold their value until the
next request, except that a hold (rule 1) answers fill in the cycle after
it without a request. A store whose span is disabled therefore shows fill
before its clock stops, and the top's mask of ``xs_ok_out``, which lifts
before the store clock runs again, never uncovers an earlier payload
answer.

3.9.1.6 Status outputs
----------------------

``store_fill`` is the fill register and ``store_running`` is 1 in the
running state. Both are read through STATUS and STORE_FILL. An immediate
assertion checks in every cycle that the fill is at most 16.

3.9.1.7 Ports
-------------

The following table gives the ports of ``elastic_store`` beyond the clock
and reset.

=============== ====== ===== ===============================================
Port            Width  Dir   Function
=============== ====== ===== ===============================================
mode            2      in    Span mode from ``span_ctrl``
enable          1      in    Span enable, registered at the span boundary
triplet         3      in    Descrambled triplet
triplet_valid   1      in    Triplet strobe from ``viterbi``
xs_req_in       1      in    Registered request of the other span's encoder
xs_data_out     3      out   Triplet answered to the reader
xs_ok_out       1      out   1 when ``xs_data_out`` is payload
slip            1      out   Slip strobe to ``span_ctrl``
store_fill      5      out   Fill, 0 to 16
store_running   1      out   Running state
=============== ====== ===== ===============================================
