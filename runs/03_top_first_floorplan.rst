==============================================
Run 03: first top floorplan and early sign-off
==============================================

The top was synthesized from ``rtl/top`` with both spans as a black box from
the bring-up span's abstract (run 01), to bring up the pad ring, the span
placement and the top grid. Synthesis gave 1,049 cells with 397 flops and 13
register-level clock gates.

1. Cause and fix
================

Synthesis stopped on the first constraint that named a clock pin::

    [ERROR STA-0374] empty ports/pins/nets argument.
    Error: 1_2_yosys.sdc, 19 STA-0374

The constraints had been written before ``dac_tx.sv`` existed. They now
declare each DAC clock on ``u_dac_a.u_clock_mux.u_mux/X``, the test-mode
clock multiplexer after the divider register.

The pad script stopped at the bond pads::

    [ERROR PAD-0117] No instances matched sg13g2_IOPad*

The platform's script matches bond pads on instance names, and the pads are
named ``u_pad_<signal>``. The generated script matches ``*u_pad_*``.

The first early sign-off failed in ``constrained`` and ``exceptions``::

    fail views: 2 cells or macros on signal nets have no Liberty view: sg13g2_IOPadIn, sg13g2_IOPadOut30mA
    fail registers: 349 registers are clocked in no mode
    fail reasons: 8 of 24 exceptions have no reason

Without pad views no clock passed the input pads. The kit's pad Liberty
files were added to each corner as ``extra_lib``, and each crossing
exception got its own comment.

2. Results
==========

The following table gives the early sign-off verdicts before and after.

============== =================== ===================
Check          Before              After
============== =================== ===================
lock           PASS                PASS
constrained    FAIL, 18 of 26      PASS, 26 of 26
exceptions     FAIL, 1 of 2        PASS, 3 of 3
sdc            PASS                PASS
Verdict        SIGNOFF FAIL        SIGNOFF PARTIAL
============== =================== ===================

The placed top of this run had a design utilization of 76% with the
bring-up span. Its timing was not read, because the span views were not the
design's.
