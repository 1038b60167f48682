=================================
Span Power in Training and Data
=================================

A span spends most of its standard-cell power in its clock network and in
the echo sweep, which run alike in training and in data mode. In the
routed span of run 33, span A draws 28.92 mW of cell power at full load
and 29.06 mW in data mode, so the one-span mode measures 52.7% of full load
against the specification's 45%. This document splits that power by unit,
names what data mode clocks or toggles without using it, and gives the RTL
changes tried against it with their estimated savings. The changes were
made and checked on a copy of the RTL and are not in the RTL or the layout
of run 37, because together they reach only about 49% and leave one more
mutant survivor, which needs a better test first (section 3).

Note that the figures of this document are shares of standard-cell power.
The specification counts the one-span ratio in total core power, the
standard cells of all levels and the SRAMs (section 3.2, Modes), and only
the idle ratio in standard cells. Counted so, run 57 measures 42.8% for
one span (38.843 mW against 90.659 mW), under the 45% limit, while its
standard-cell share is 50.4% (``make own-power-ratio``, run 57's record,
section 5). Run 48 measured 43.3% (38.498 mW against 88.885 mW) with a
standard-cell share of 51.3%. None of the changes of section 3 is in the RTL or the layout.

1. Power by Unit
================

1.1 Method
----------

The activity is that of ``make own-power-ratio`` on runs 33 and 35, taken
from its netlist simulation of the full-load window (``workload``, 590
symbols) and the one-span window (``one_span``, 390 symbols). One OpenROAD
session for each window reads the span database of run 33, its SPEF and
the activity under ``u_span_a`` (``scripts/power_ratio/instance_power.tcl``)
and reports the power of every instance at the typical corner.
``scripts/power_ratio/unit_power.py`` then sums the instances by unit. A
named register belongs to its unit, and an unnamed gate belongs to the unit
whose registers or SRAM its output cone reaches first. A clock buffer
belongs to the gate above it, so the trunk of a unit-level gate (the
buffers between it and the register-level gates and its own flops) is
given on its own row, and the leaves of a register-level gate go to that
gate's unit. The script gives no verdict. It fails only when a log or the
netlist cannot be read.

1.2 Result
----------

The following table gives span A's power in mW. Training is the
``workload`` window, in which the FFE and DFE adapt on 54% of the symbols
(section 4). Leakage is below 2 uW in every row and is left out. The two echo lanes and the two tap SRAM wrappers
are summed.

=============================== ======== ========= ======= ======== ========= =======
Group                           Training                   Data
------------------------------- -------------------------- --------------------------
\                               Internal Switching Total   Internal Switching Total
=============================== ======== ========= ======= ======== ========= =======
``echo_lane`` (2)               5.878    2.302     8.180   5.340    2.204     7.544
Ungated tree of ``clk_core``     2.817    1.083     3.901   2.817    1.083     3.901
Trunk of ``clk_rx``             1.793    0.775     2.568   1.793    0.775     2.568
Trunk of ``clk_echo``           1.434    0.761     2.195   1.434    0.761     2.195
``echo_ctrl``                   0.967    0.474     1.442   0.971    0.521     1.494
``tx_encoder``                  0.089    0.003     0.093   1.044    0.421     1.466
``ffe``                         0.950    0.404     1.355   0.826    0.266     1.093
``rate_conv``                   0.782    0.250     1.033   0.788    0.253     1.042
Tap SRAM wrappers (2)           0.786    0.281     1.066   0.720    0.237     0.958
Trunk of ``clk_front``          0.628    0.250     0.878   0.628    0.250     0.878
Trunk of ``clk_viterbi``        0.002    0.000     0.002   0.661    0.211     0.872
Trunk of ``clk_tx``             0.510    0.185     0.694   0.510    0.185     0.694
Trunk of ``clk_store``          0.450    0.160     0.610   0.450    0.160     0.610
Trunk of ``clk_eq``             0.443    0.168     0.610   0.443    0.168     0.610
``timing_rec``                  0.417    0.171     0.589   0.419    0.170     0.589
``span_ctrl``                   0.379    0.035     0.414   0.380    0.035     0.415
``dfe_slicer``                  0.687    0.261     0.948   0.318    0.017     0.335
``viterbi``                     0.020    0.000     0.021   0.266    0.062     0.330
Other wrappers, store, ports    1.205    0.314     1.519   1.021    0.232     1.254
``eq_port``                     0.608    0.194     0.803   0.189    0.022     0.212
Cells                           20.847   8.071     28.923  21.020   8.033     29.062
SRAM ``u_tap[0..1]``            9.292    0.000     9.292   3.926    0.000     3.927
SRAM ``u_hist``                 1.913    0.000     1.914   1.914    0.000     1.914
SRAM ``u_eq``                   1.113    0.000     1.113   0.534    0.000     0.534
=============================== ======== ========= ======= ======== ========= =======

Data mode saves 2.1 mW in the DFE, ``eq_port``, the FFE and the lanes'
write-backs, and spends 2.6 mW more on the precoder, the Viterbi decoder and
its clock trunk. The clock network (buffers and gates, without the flops'
clock pins) draws 18.1 mW in training and 19.1 mW in data mode. It includes
229 ``sg13g2_buf_16`` delay buffers of the clock tree (``delaybuf_*``, 4.39
mW in both modes), 86 of them on the ungated root.

1.3 Clock gate duty
-------------------

The following table gives the share of ``clk_core`` cycles in which each
gate passed an edge, from the toggles of its output in the same windows.
A register-level gate is named by the registers behind it.

================================= ====== ======== =========
Gate                              Flops  Training Data
================================= ====== ======== =========
``u_gate_echo``, ``u_gate_rx``,   (unit) 100.0%   100.0%
``u_gate_front``, ``u_gate_tx``,
``u_gate_eq``, ``u_gate_store``
``u_gate_viterbi``                16     0.0%     100.0%
Lane sweep registers, both lanes  469    85.7%    85.7%
Lane write-back, both lanes       64     85.7%    10.8%
``u_hist`` macro gate             \-     86.2%    86.2%
``u_tap`` macro gates             \-     90.2%    86.3%
``u_eq`` macro gate               \-     58.6%    57.5%
``u_rcbuf`` macro gate            \-     5.3%     5.3%
DFE registers                     54     42.9%    0.0%
FFE registers                     221    14.3%    14.3%
Precoder registers                172    0.0%     42.9%
Viterbi registers                 1,171  0.0%     0.4 to 8.0%
================================= ====== ======== =========

Every unit gate stays open in both modes, so each trunk runs at the full
clock rate whatever its unit does. In data mode the lanes' write-back
registers are gated to one symbol in eight, but the update operands behind
them are not.

2. Waste in Data Mode
=====================

The following is clocked or toggled in data mode without being used:

* The Viterbi decoder's trunk and state registers run in every cycle,
  while the decoder works 30 cycles of each symbol (0.87 mW and 0.07 mW).
* Registers with a synchronous clear outside their load enable are never
  clock gated by synthesis: the FFE, DFE and rate converter accumulators
  (37, 31 and 24 flops, 0.43 mW). The DFE accumulator is cleared in every
  data-mode symbol and never loaded.
* The ADC sample register loads in every cycle, while a sample comes in
  one cycle of 57 (0.06 mW).
* The FFE's update operands and write-back data load in every sweep,
  although only one sweep in eight writes back (0.19 mW with the update
  multiplier).
* Each echo lane's step register loads in every cycle and its tap operand
  in every sweep cycle, and the update adder toggles with them, although
  the write-back is gated to one symbol in eight (0.53 mW for both lanes).
* The trunks of ``clk_rx`` and ``clk_tx`` run in every cycle, while
  ``timing_rec``, the FFE and the stopped DFE work in bursts and the
  precoder in 96 cycles of a symbol.
* The 48 entry flops of ``elastic_store`` are clocked in every cycle,
  because each entry has its own enable of 3 flops, below the minimum of 4
  that synthesis gates (``CLOCK_GATE_MIN_FLOPS``).

No SRAM port is enabled without use. The tap and history reads serve the
echo estimate in every sweep, the tap writes come only with an update, and
``u_eq`` is read 128 times a symbol for the FFE and the precoder.

3. Changes
==========

The changes below were made on a copy of the RTL after run 33 and are not
in the RTL of run 37. Every change leaves each register with the value it had before in every
cycle where that value is used, so the function of the span is unchanged.
This was checked by the benches and the trace below, not by an equivalence
check. The saving of each is estimated from the activity above, as the power of the registers and of
the gates that only they feed, times the share of cycles that the change
removes. The leaves that a new register-level gate takes off the clock tree
are not counted, so the estimates are low for the clock.

The following table gives the changes and their estimated savings in mW.
Training is per span at the specification's full load (section 4), where
every FFE sweep writes back, so the FFE update operands save nothing there.

=========================================== ================= ======= ========
Change                                      File              Data    Training
=========================================== ================= ======= ========
Viterbi gate opens only for ``fold_valid``, ``viterbi.sv``,   0.82    0
``busy`` or reset                           ``h2r_span.sv``
DFE accumulator cleared inside its enable   ``dfe_slicer.sv`` 0.15    0.09
FFE accumulator cleared inside its enable   ``ffe.sv``        0.13    0.13
Rate converter accumulator likewise         ``rate_conv.sv``  0.07    0.07
ADC sample register loads with its strobe   ``h2r_span.sv``   0.06    0.06
FFE update operands load in adapting sweeps ``ffe.sv``        0.16    0
Sum of the changes made                                       1.39    0.35
Lane update operands load in adapting       ``echo_lane.sv``  0.47    0.01
sweeps (written as a patch, not applied)
=========================================== ================= ======= ========

Against the full load of section 4 (63.27 mW), the one-span figure of runs
33 and 35 would become 30.75 mW against 62.58 mW with the changes made, or
49.1%, and 48.4% with the lane patch. Note that a saving that is equal in both modes raises the ratio,
since one span is more than half of full load. At 52.7% the ratio falls
only when data mode saves more than 1.05 times what each span saves in
training.

The changes passed the span bench (``signoff run signoff/h2r_span.toml
--only bench``, 10 of 10 items) and the chip bench (17 of 17 items, the
twelve runs in 41 s), and so did the changes with the lane patch. The
span's coverage check passed on the changed RTL (3 of 3 items).

The span's mutant check fails on the changed RTL with 25 of 30 mutants
caught (83.3%, the bar is 85%), and 15 of 20 in control logic as before.
The rewritten DFE accumulator took one mutant out of the draw that the
benches caught (the inverted ``pipe_valid2`` of the accumulator), and the
draw took in mutant 12 instead, bit 0 of the DFE decision history stuck at
0 in the logic of ``fold_value``, which no run catches. It needs a better
test. The other four survivors are those of the sign-off of run 33. A trace
of every span output, every SRAM write and the strobes of ``ec_sample``,
``tr_sample``, ``q``, ``fold_value``, ``triplet`` and ``tx_sample``, folded
into one hash per span and printed every 100 symbols, was identical for the
RTL before the changes, after them, and with the lane patch, in all twelve
runs of the testbench. The trace is a bound module of a separate build and
is not part of the repository.

The Viterbi gate's enable comes from ``fold_valid`` in ``dfe_slicer`` and
from the decoder's own state, both on gated clocks, and reaches a gate near
the root of the tree. That path has not been timed.

4. Full Load
============

The specification defines full load as both spans in training with every
echo, FFE and DFE tap adapting, which the FFE and DFE do on every symbol
once the far end's training signal is at the slicer (section 3.2). The
following table gives the write-backs of span A per symbol in the RTL
``workload`` and ``data`` runs, counted in blocks of 100 symbols after
reset. Full adaptation is 192 echo, 32 FFE and 96 DFE write-backs.

========= ========= ============== ======== ========== ============
Run       Mode      Symbols        Echo     FFE        DFE
========= ========= ============== ======== ========== ============
workload  training  100 to 200     192      28.5       85.4
workload  training  300 to 400     192      19.2       57.6
workload  training  500 to 600     192      9.0        26.9
workload  training  600 to 700     192      5.8        17.3
data      training  800 to 2,000   192      0.6 to 0   1.9 to 0
data      training  2,100 to 3,000 192      32.0       96.0 to 96.5
data      data      3,100 to 3,400 23 to 25 3.8 to 4.2 0
========= ========= ============== ======== ========== ============

The echo adapts on every symbol of the ``workload`` window, but the far
end is silent there, so the FFE and DFE adapt only on the symbols whose
decision on residual echo passes the plausibility rule. In the netlist
simulation of the window they wrote back on 53.7% (span A) and 54.4% (span
B) of the symbols. The full-load window is therefore below the
specification's full load. In the ``data`` run both spans adapt every tap
on every symbol from about symbol 2,100 until data mode. The ``workload``
rows were counted with a training gate that tested the slicer input only.
The gate now also requires the FFE output to reach half a level (Design
Specification, section 3.7). With the echo of the data case this changed
the silent-period updates of the model by fewer than 1% (H2R Span
Reference Model Datasheet, section 2.3), so the rows still give the
workload window of the current RTL to that accuracy.

``power_ratio.py`` was run on runs 33 and 35 with the full-load window
moved into the ``data`` run, from 2,200 to 2,900 local symbols after the
write of span B's MODE to training. In the netlist simulation of that
window both spans wrote back 192 echo, 32.00 FFE and 96.0 DFE taps per
symbol. The following table compares it with ``make own-power-ratio``.
Power is in mW.

======================= ========== ======== ======== ========= =========
Full-load window        Top        u_span_a u_span_b Cells     One span
======================= ========== ======== ======== ========= =========
``workload``, 590       3.165      28.928   28.908   61.000    52.7%
symbols
``data``, 700 symbols   3.164      30.001   30.100   63.265    50.8%
======================= ========== ======== ======== ========= =========

The own check takes full load from this window of the ``data`` run (Own
Checks: Clock Gating, Utilization and Reset State, section 7.1). The
testbench's ``workload`` run measures the throughput in the far ends'
training too, from local symbol 2,277 for 630 symbols, but sign-off's
power check takes the activity of the whole run, whose first 2,000 of
2,976 symbols lie in the quiet period.

5. Further Savings
==================

The following savings were found but not made. The first four keep the
function, and the last needs a change of the specification and the model.

* An activity gate on ``clk_rx``. Its trunk draws 2.57 mW in both modes,
  while ``timing_rec``, the FFE and the DFE work in bursts. With an idle
  condition from each of the three units, about 1.5 mW would be saved in
  data mode and 1.0 mW in each training span, which lowers the ratio by
  about 0.8 points. Each unit's idle condition must cover every register
  that can change, so it needs a review of all three units.
* An activity gate on ``clk_tx`` by symbol cycle. It would save about 0.37
  mW in data mode and 0.70 mW in each training span, so by itself it would
  raise the ratio by about 0.5 points.
* The clock tree's delay buffers (4.39 mW a span) belong to the layout.
  Smaller cells would save the same in both modes, which raises the ratio,
  but 8.8 mW at the chip.
* ``reg_addr_q`` and ``reg_wdata_q`` (36 flops, 0.18 mW) load in every
  cycle. They drive ``host_tap_*`` and ``host_eq_*`` without a strobe of
  their own, so a load only with ``reg_req`` was not made.
* Stopping the echo adaptation in data mode changes what the span computes.
  With the lane patch of section 3 the update path already rests in seven
  symbols of eight, so it would save less than 0.1 mW of cell power, and
  the tap SRAM writes (not part of the ratio).

The changes made and the lane patch bring the estimate to about 48.4%. The
echo sweep (the lanes, ``echo_ctrl`` and the tap wrappers, 10.0 mW) and the
unit trunks with the ungated tree (11.5 mW) draw about 21 mW in both modes,
so 45% is not reached by removing waste alone. It needs about 2.1 mW more
in data mode only.

6. Not Run
==========

No new layout was made, so no figure in this document is measured on a
netlist of the changed RTL. Every saving above is an estimate from the
activity of runs 33 and 35, and ``make own-power-ratio`` still reads 52.7%.
The lane patch was run on a copy of the repository and is not applied.
The gate simulation and equivalence checks of the sign-off have not run on
the changed RTL, and the chip's coverage and mutant checks have not run. The timing of the new enable of
``u_gate_viterbi`` has not been checked.
