=====================================================
Own Checks: Clock Gating, Utilization and Reset State
=====================================================

Three figures of the H2R are measured by the project's own scripts, because
the sign-off command does not measure them. They are the share of flops
behind clock gates, the flat core utilization of the chip, and the state of
the chip's outputs after reset in a four-state simulation. Each script
prints its figures and ends with one line that starts with its name and
PASS or FAIL, and it exits 0 only on PASS. A script that cannot read its
inputs or cannot run its tool fails.

1. Checks
=========

The following table gives the checks, their make targets in
``flow/own_checks.mk``, ``flow/own_scan.mk``, ``flow/own_power_timing.mk``
and ``flow/own_antenna.mk``, and their limits. Section 11 gives the netlist
runs.

==================== ================================= ================== ===============
Figure               Script                            Target             Limit
==================== ================================= ================== ===============
Flops behind gates   ``scripts/clock_gate_share.py``   own-clock-gates    at least 90%
Flat utilization     ``scripts/flat_utilization.py``   own-utilization    52% to 53%
Outputs after reset  ``scripts/reset_xcheck/``         own-reset-xcheck   no X or Z
Scan chains          ``scripts/scan_sim/``             own-scan           every chain
Flat timing          ``scripts/flat_timing/``          own-flat-timing    no negative slack
Power ratios         ``scripts/power_ratio/``          own-power-ratio    15% idle, 45% one span
Antennas in the GDS  ``scripts/antenna/``              own-antenna        ratio 200, via 20
Netlist runs         ``scripts/netlist_runs/``         own-netlist-runs   40 symbols, BIST
Output pads at 5 pF  ``flow/scripts/pad_load.tcl``     own-pad-load       figures only
==================== ================================= ================== ===============

The utilization band starts at the specification's 52%, the target at RTL
freeze, and ends at 53%, because changes after freeze only add cells to a
fixed outline. The band can be given with ``OWN_BAND`` (make) or
``--band`` (script). ``make -f flow/own_checks.mk own-checks-bad`` runs each
script on its bad case of section 8 and fails if any of them passes. Logs are
written to ``build/own_checks/``.

2. Clock Gate Share
===================

2.1 Method
----------

The script reads the Verilog netlists that the flow writes for the span and
the top (``1_2_yosys.v`` by default, any later netlist works too) and the
kit's typical Liberty of the standard cells and the pads. A flop is any
cell with an ``ff`` or ``latch`` group in Liberty, so scan flops and lockup
latches are counted and the integrated clock gates are not. From each
flop's clock pin (``clocked_on`` or ``enable``) the clock net is followed
back through assignments and through cells whose only output is a copy or
the inverse of their only input. The flop is gated when the walk ends on
the ``GCLK`` pin of a clock-gating cell (``sg13g2_slgcp_1`` or
``sg13g2_lgcp_1``). A walk that ends on any other cell or on a port stops
there, so flops behind the DAC clock multiplexers count as not gated.

Each ``h2r_span`` instance in the top contributes the span's flops. Its flops
that are clocked straight from the span's ``clk_core`` port count as gated
when the top drives that pin from a gate, which is the span-level gate of
section 5.3 of the specification. The verdict is taken on the chip figure.
The figure with only the gates inside each level is printed too.

2.2 Result
----------

The following table gives the result of ``own-clock-gates`` on the
synthesized netlists in the flow's work areas, from which the span of run 12
(4,811 flops) and the top of run 13 were placed.

======================= ======== ======== ======= ====================================
Level                   Flops    Gated    Share   Clock of the others
======================= ======== ======== ======= ====================================
h2r_span, own gates     4,811    4,699    97.7%   ``clk_core`` port 112
h2r_top, own gates      397      244      61.5%   ``clk_core`` 67, clock mux 48,
                                                  ``clk_conv`` 20, ``clk_ring`` 18
u_span_a in the top     4,811    4,811    100.0%  ``clk_core`` from ``sg13g2_slgcp_1``
u_span_b in the top     4,811    4,811    100.0%  ``clk_core`` from ``sg13g2_slgcp_1``
Chip, own gates only    10,019   9,642    96.2%
Chip                    10,019   9,866    98.5%
======================= ======== ======== ======= ====================================

The check passes with 98.5%. Note that the netlists are from synthesis, so
the scan flops and the clock tree of placement are not in them. Scan
replacement keeps every flop's clock pin, and the tree adds only buffers,
which the walk passes through.

3. Flat Core Utilization
========================

3.1 Method
----------

The script runs in ``openroad -python`` and reads the placed databases of
the span and the top (``3_place.odb`` by default), or DEF files with the
kit's LEFs. The flat utilization is the area of the SRAMs and the
standard cells of both span instances and of the top, over the top's core
area. Fill, tap, decap and filler cells are left out by their LEF class
(``CORE SPACER``, ``CORE WELLTAP``, ``ENDCAP``) or their name, and so are the
pads, pad fillers and bond pads. The span's terms are counted once for every
``h2r_span`` instance in the top.

3.2 Result
----------

The following table gives the terms of ``own-utilization`` on the placed
databases of the flow's work areas. The span database holds 33,978 cells in
568,648 um2 as placed in run 12, and the top is that of run 13 (core
2,348.64 um by 2,347.38 um).

======================================= ======== ============
Term                                    Count    Area (um2)
======================================= ======== ============
SRAMs, two spans                        10       993,941
Standard cells, two spans               67,956   1,137,295
Standard cells, top                     1,247    32,857
Sum                                              2,164,093
Top core area                                    5,513,151
Left out in the top (pads, bond pads)   360      2,119,180
Flat core utilization                            39.3%
======================================= ======== ============

The check fails at 39.3%, as expected while the die is sized to the span
column (section 7.2 of the specification). At the same cell and SRAM area,
52% needs a square core of 2,040 um. The cell area is that of placement
with its repair, so the clock tree and the repair after it will add to it.

4. Reset State of the Outputs
=============================

4.1 Method
----------

``run_xcheck.py`` compiles ``h2r_top`` from the files of ``design.json`` with
Icarus (``iverilog -g2012 -DFUNCTIONAL``), the kit's cell, primitive and pad
models, and the kit's models of the three two-port SRAMs that
``sram_2p`` uses. The testbench ``reset_xcheck_tb.sv`` runs the three pad
clocks at their periods with every input at 0, holds ``rst_n`` low for 120
core cycles and then releases it. From core cycle 300 after the release it
samples every output pin for 200 core cycles at the falling edge of
``clk_core``. The spans' control outputs are seen at ``dac_*`` and
``ring_irq``. The testbench judges the pins only, and any X or Z bit fails
the run. The option ``--no-reset`` holds ``rst_n`` high from time zero.

The following table gives the pins that are sampled.

======================================= ======
Pins                                    Bits
======================================= ======
``dac_a_data``, ``dac_b_data``          4 each
``dac_a_frame``, ``dac_b_frame``        1 each
``dac_a_clk``, ``dac_b_clk``            1 each
``ring_out_data``, ``ring_out_frame``   1 each
``ring_irq``                            1
``scan_out``                            2
======================================= ======

4.2 Result
----------

Icarus 13.0 first could not compile the RTL, because ``rate_conv`` reversed
a bit field with a streaming concatenation and ``pad_ring`` declared the
pad-driven chip outputs as variables. Both are now written in forms that
every tool reads (an explicit bit concatenation and ``output wire``), with
no change of function. The following table gives the runs on the RTL as
committed.

======================== ========= ====================================== =======
Run                      rst_n     Testbench                              Verdict
======================== ========= ====================================== =======
own-reset-xcheck         asserted  no X or Z in 200 cycles, no assertion  PASS
                                   message
``--no-reset``           never     2,600 X samples (13 bits x 200)        FAIL
release 1.0's testbench  asserted  28 assertion messages                  FAIL
======================== ========= ====================================== =======

Without reset, the 13 bits of ``dac_a_*``, ``dac_b_*`` and ``ring_irq`` are
X in every sample, so the testbench detects registers that are never reset.

Release 1.0's testbench gave ``rst_n`` its low value in its declaration.
A declaration raises no event, so no asynchronous reset saw a falling edge,
and every reset synchronizer, soft reset and clock gate enable of the top
stayed X up to the first rising edge of ``clk_core`` at 4.315 ns. On that
edge each span's clock gate, whose latch still held X, passed a 0 to X
transition, which Verilog takes as a rising edge, while the span's
``rst_n`` was still X. Every span register then took its ``else`` branch
with X operands, and each of the 14 immediate assertions of the span units
fired once in each span (28 messages, which Icarus stamps 4315 in
picoseconds). The outputs stayed known, and that testbench passed.

The testbench now drives ``rst_n`` low with a nonblocking write at time
zero, after every process waits on its edge, so each asynchronous reset
acts at 0 ns, as it does on the chip, where reset acts on its level. It
releases ``rst_n`` with a nonblocking write after a clock edge, so that no
flop samples the release in the same time step. The check now fails on any
assertion message. Run on release 1.0's testbench it fails with the 28
messages, and on the current one it passes with none (records in
``runs/51_square_die.rst``). The two-state testbench was not changed, and
no RTL file was.

5. Scan Shift and Capture
=========================

The scan chains of the H2R exist only in the flow's databases, because
``scan_replace.tcl`` swaps the flops for ``sg13g2_sdfrbpq`` scan flops
after the floorplan and ``scan_stitch.tcl`` and ``scan_stitch_top.tcl``
stitch them in placement order. Each span has one chain from ``scan_in`` to
``scan_out``. The top has two, chain 0 through the top's west and south
logic and span A, and chain 1 through the top's east logic and span B.
``scripts/scan_sim/run_scan_sim.py`` shifts and captures through every
chain in a simulation of the netlist. It prints one line for each chain and
ends with ``scan_sim: PASS`` or ``scan_sim: FAIL``. It exits 0 only on
PASS, and a missing tool or file, a crash, a time-out or a line it cannot
parse is a FAIL.

5.1 Method
----------

The netlists are written from the databases with ``openroad``
(``read_db``, ``write_verilog``). At the top, both ``h2r_span`` instances
take the span's own netlist, so the top's chains run through the spans.

The chain is found in the netlist by following each scan data pin (``SCD``)
from the ``scan_in`` port. The walk passes cells whose output follows the
bit with ``scan_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1, such as
buffers, inverters, pads and the gates on ``scan_out``, and it passes the
lockup latches. The check fails on a break, a branch, a flop reached twice,
a scan flop on no chain or a chain whose last flop is a synchronizer's
first stage (``*stage1*``). The clock of every flop and latch is followed
back through the clock tree, the clock gates and the DAC clock multiplexers
to a clock pad, which gives its edge.

Verilator 5.046 simulates the netlist. The cell models are written by Yosys
from the kit's typical Liberty of the standard cells and pads. The clock
gate ``sg13g2_slgcp_1`` and the lockup latch ``sg13g2_dllrq_1`` have models
of their own beside the script. The latch's output follows 0.1 ns late,
because in a zero-delay run a flop on the edge that opens the latch takes
the new value, which the hold check of the ``shift`` mode rules out. The
SRAMs are stubs whose outputs are constants chosen from the seed, and pad
fillers, corners and bond pads are empty. The three clock pads take one
tester clock, ``rst_n`` and ``scan_mode`` are held at 1, and every other
functional input is held at a random value.

The following table gives the tester cycle of 50 ns. A tester file
(``--tester``, one key and time in ns a line) can move any of the events
after the rise, which is how the bad case of section 5.3 shifts ``scan_en``.

===================== ================= ==============
Event                 Time (ns)         Key
===================== ================= ==============
Clock rises           0, from cycle 1
Inputs change         10                ``inputs_ns``
``scan_en`` changes   10                ``scan_en_ns``
Clock falls           25                ``fall_ns``
Outputs strobed       45                ``strobe_ns``
===================== ================= ==============

The run has three parts, all with ``scan_mode`` at 1.

1. Shift. With ``scan_en`` at 1, 0011 is shifted in for the length of the
   longest chain plus 256 cycles, followed by random bits for as long again.
   ``scan_out`` must repeat ``scan_in`` after exactly as many cycles as the
   chain has flops, and no other delay may match.
2. Capture. A random state is shifted in, ``scan_en`` is 0 for one cycle,
   and the state is shifted out while the next one is shifted in. This is
   done for 32 states.
3. Compare. The value that every flop captures is computed in Python from
   the Liberty functions of the cells, in three-valued logic, and compared
   with the bit at ``scan_out``. The model opens a flop's clock only when
   every clock gate on its path is enabled, takes the falling-edge flops
   before the rising-edge ones, and applies asynchronous clears. An unknown
   or a differing bit fails.

5.1.1 scan_en assertion
-----------------------

The span's functional constraints give the path from ``scan_en`` a setup
multicycle of 5 and a hold multicycle of 4 on ``clk_core`` (8.6296 ns),
after an input delay of 5.0 ns. A change of ``scan_en`` launched by a rising
``clk_core`` edge must therefore reach the span's flops and clock gates only
by the fifth rising edge after that one, and no edge in between may rely on
it. The testbench ``scan_tb.sv`` asserts this at the ``scan_en`` pin of the
simulated netlist. At every rising edge of the tester clock, which drives
``clk_core``, ``clk_conv`` and ``clk_ring``, the last change of ``scan_en``
must lie at least 5 x 8.6296 - 5.0 = 38.148 ns back. The script reads the
period, the multicycle and the input delay from the span's ``func.sdc``, so
the assertion follows the constraint, and a missing value fails the run.
An edge that coincides with a change fails as well, which covers the hold
side. In the default cycle the change comes 40 ns before the next rising
edge (1.85 ns of margin).

The assertion stops the simulation at its first failure and the run ends
``scan_sim: FAIL scan_en assertion``. A run that passes must also report as
many changes of ``scan_en`` as the stimulus holds (65 for 32 captures) and
a check at every rising edge, or it fails.

The 10 falling-edge flops of ``dac_tx`` in the top capture 15 ns after the
change. They are not under the span's multicycle, because the top's
functional constraints hold ``scan_en`` at 0, and the ``shift`` mode of
sign-off times them at 50 ns. The assertion does not cover them.

The following table gives the make targets in ``flow/own_scan.mk``. Logs
and work files are written to ``build/scan_sim/``.

================= ==============================================================
Target            Run
================= ==============================================================
own-scan-span     ``h2r_span`` from ``SCAN_SPAN_DB``
own-scan-top      ``h2r_top`` from ``SCAN_TOP_DB`` with the span from
                  ``SCAN_SPAN_DB`` in both instances
own-scan-bad      the good twin, the three defects and the late ``scan_en``
                  of section 5.3
================= ==============================================================

``SCAN_SPAN_DB`` and ``SCAN_TOP_DB`` default to ``6_final.odb`` in the
span's work area of run 17 and in the top's work area.

5.2 Result
----------

The following table gives the runs on the span of run 17 after the clock
tree (``4_cts.odb``) and on the top as placed in run 13 (``3_place.odb``),
with seed 1. The time is the wall time of the make target, of which the
Verilator build takes 95 s for the span and 110 s for the top.

========================== ======= ======== ======== ========= ========= ======== =======
Chain                      Flops   Falling  Lockup   Latency   Captured  Time (s) Verdict
                                   edge     latches  (cycles)  bits
========================== ======= ======== ======== ========= ========= ======== =======
``h2r_span``               4,811   0        0        4,811     153,952   110      PASS
top chain 0 (84 top flops  4,895   5        2        4,895     156,640   171      PASS
and ``u_span_a``)
top chain 1 (313 top       5,124   5        3        5,124     163,968   171      PASS
flops and ``u_span_b``)
========================== ======= ======== ======== ========= ========= ======== =======

The two top chains are run together, so they share the time of 171 s. Every
one of the 10,019 scan flops of the chip is on exactly one chain. The
falling-edge flops are the DAC output registers of ``dac_tx``.

Most flops keep their value in a capture, because the random state leaves
their clock gates closed. The following table gives how many flops were
clocked in at least one of the 32 captures.

============ ======== ======== ========
Level        Flops    Clocked  Changed
============ ======== ======== ========
``h2r_span`` 4,811    3,521    3,056
``h2r_top``  10,019   6,959    5,481
============ ======== ======== ========

The final databases of span run 33 and top run 35 were run again with the
``scan_en`` assertion (``make own-scan`` with ``SCAN_SPAN_DB`` and
``SCAN_TOP_DB`` on them, seed 1). The following table gives the result.

========================== ======= ======== ========= ============ ======== =======
Level                      Flops   Falling  Captured  Edges under  Time (s) Verdict
                                   edge     bits      assertion
========================== ======= ======== ========= ============ ======== =======
``h2r_span``               5,407   0        173,024   198,236      103      PASS
top chain 0                5,491   5        175,712   209,296      175      PASS
top chain 1                5,720   5        183,040   (shared)     (shared) PASS
========================== ======= ======== ========= ============ ======== =======

Both runs saw 65 changes of ``scan_en``.

With a latch model without delay, the first run of the top found each top
chain one cycle short (4,894 and 5,123 cycles), which is the race that the
latch's delay now removes.

5.3 Bad Cases
-------------

The bad cases are small ``h2r_span`` netlists of eight flops under
``tests/cases/own_checks/scan_bad/``. They are written by
``make_scan_bad.py`` in that folder, and ``good.v`` is the same netlist
without a defect. ``late_scan_en.tester`` runs ``good.v`` with a late
``scan_en``, which a zero-delay run captures correctly, so only the
assertion can fail it. ``own-scan-bad`` accepts that case only when the
assertion is the cause. The following table gives the result of
``own-scan-bad``, which took 19 s.

====================== ============================================= ====================================
Case                   Defect                                        Result
====================== ============================================= ====================================
``good.v``             none                                          PASS
``broken_chain.v``     ``SCD`` of ``f5`` tied low                    FAIL, chain breaks after ``f4``
``reset_in_shift.v``   ``RESET_B`` of ``f6`` driven from ``f2``      FAIL, no fixed shift latency, 16
                                                                     shift and 101 captured bits wrong
``floating_input.v``   an input of the gate before ``f2`` undriven   FAIL, 15 captured bits unknown
``late_scan_en``       ``good.v`` with ``scan_en`` changed at 41.4   FAIL, ``scan_en`` assertion: changed
``.tester``            ns, one ``clk_core`` period before the        8.600 ns before the rising edge at
                       capture edge                                  50 ns, 38.148 ns needed
====================== ============================================= ====================================

5.4 Not Checked
---------------

The first runs of section 5.2 were made before the final netlists
(``6_final.odb``) existed, on the span after the clock tree and the top
after placement. The run is functional with zero delay, so it shows the connection and the
logic of shift and capture but not their timing, which is the ``shift``
mode of sign-off. Verilator has two states, so unknown values are judged
only in the Python model. The SRAMs are constant stubs, so the paths
through them and BIST are not exercised. The 1,290 span flops and 3,060
chip flops that no capture clocked were checked in shift only. ``rst_n``
was held high, so the reset bypasses of scan mode were not exercised, and
only seed 1 was run.

The ``scan_en`` assertion judges the tester's procedure against the
constraint. The delay of the ``scan_en`` tree itself is timed by the flow
under the multicycle and by the ``shift`` mode of sign-off, not by this
run. Only the default tester cycle and the late case were simulated.

6. Flat Timing Across the Spans
===============================

Sign-off times each level on its own, with the span as a Liberty abstract
at the top. ``scripts/flat_timing/flat_timing.py`` times the chip flat
instead, so that the paths between a span and the top logic are timed
through the span's own cells and wires. It runs one OpenSTA session for
each mode and corner and ends with one line that starts with
``flat_timing:`` and PASS or FAIL.

6.1 Method
----------

Each session reads the Liberty of the corner, the span's netlist once and
the top's netlist, and links ``h2r_top`` flat, so that both ``u_span_a``
and ``u_span_b`` are built from the one span module. The top's SPEF is read
at the top and the span's SPEF under each instance (``read_spef -path``).
The session then reads the top's constraints of the mode with
``SIGNOFF_MODE`` set, as sign-off does, propagates every clock and sets the
on-chip variation of sign-off again (``set_timing_derate`` 0.95 early and
1.05 late on cells and nets). The span's abstract views are never read.

The following table gives the Liberty files of a corner. They are taken
from ``signoff/h2r_top.toml``, so the names follow sign-off.

=================== ====================================================
Cells               Liberty file
=================== ====================================================
Standard cells      ``sg13g2_stdcell_<corner>.lib`` of the flow's
                    platform, which sign-off reads (revision 0.1.3)
Pads                the corner's ``extra_lib`` in ``signoff/h2r_top.toml``
SRAMs               the macro's ``slow``, ``typical`` or ``fast`` view
                    (the fast view is characterised at -55 C)
=================== ====================================================

Up to runs 40 and 41 the check read the kit's own copy of the standard
cells (revision 0.1.4) and one SPEF for every corner, while sign-off
scales the wire capacitance by corner (``C_UNIT`` 1.12 at the slow corner
and 0.88 at the fast one). On runs 40 and 41 the single SPEF gave setup
0.089 ns and hold 0.124 ns worse than sign-off did
on the same paths (span run 40's ``step_held[0]`` to ``tap_b_wdata[13]``,
top run 41's ``adc_b_data[1]``). Both now follow sign-off. The make target
reads sign-off's own extraction of each level, one SPEF a corner
(``build/signoff/h2r_top/parasitics`` and
``build/signoff/h2r_span/parasitics``), and the check then gives the same
slack as sign-off on those paths (-0.387 ns and +0.081 ns).

Each session reports the worst slack, the total negative slack and the
number of violating endpoints for setup and hold, the ten worst endpoints
of each, and the ten worst setup and hold paths through a pin of either
span instance. For each such path
it gives the blocks that the data passes, for example ``u_span_a>top``.
The script fails on any of the following:

* a negative setup or hold slack in any mode and corner,
* a missing netlist, SPEF, constraint file or Liberty file,
* a driver with loads whose net has no parasitics after ``read_spef``
  (each is listed, and the report of ``report_parasitic_annotation`` is
  kept in the output folder),
* a session that exits with an error, prints an error, does not reach its
  end or runs out of time (30 minutes by default),
* no path across a span boundary.

Drivers without a net or without a load are counted and left out, because
a SPEF has nothing to give for them. The clock tree builder's dummy loads
(``clkload*``) are the usual case, 196 in each span.

Each session prints 111 warnings, all from ``read_spef`` on the top's SPEF
and all of one kind: it names the bond pad (``bondpad_70x70``, instance
``IO_BOND_*``) of each of the 37 signal pads, which the netlist does not
hold, so 37 instances and 74 nets are not found. In each such pad net
only the bond pad's pin node is left out; in ``adc_a_data[0]`` at the slow
corner that is 0.20 fF behind 2.1 ohm of a net of 23.1 fF, while the rest
of the net, from the port through the pad cell's pin, is read. The board
load stays at the port, where the top's constraints set it. This was read
in the session logs of run 50 and is the same count as run 49's; the
check does not fail on it.

The final inputs are the flow's ``6_final.v`` of both levels and sign-off's
SPEFs of each corner (``make -f flow/own_power_timing.mk own-flat-timing``,
after both sign-off runs). The flow
writes ``6_final.v`` with the antenna diodes in it
(``flow/scripts/final_netlist.tcl``), because the SPEF runs through their
pins and STA drops every resistor that meets a pin the netlist lacks. Before the
chip is routed, the option ``--estimate-parasitics`` with ``--top-db`` and
``--span-db`` writes the netlists from the databases and estimates the
wires from their placement (``estimate_parasitics -placement -spef_file``).
The script then prints ``ESTIMATED PARASITICS`` on its first line and in
its verdict. The make target never uses this option.

6.2 Result on the stand-ins
---------------------------

The final databases do not exist yet. The following table gives the run
of ``flat_timing.py --estimate-parasitics`` on two stand-ins, the span
after clock tree synthesis of run 17 (``4_cts.odb``) and the top after
placement (``3_place.odb``), with the span's abstract of the flow's work
area. The nine sessions took 40 s to 51 s each and 153 s in all, with the
estimate, three at a time.

====== ================ ========= ========= ========= ========= ========= =========
Mode   Corner           Setup WNS Setup TNS Setup     Hold WNS  Hold TNS  Hold
                        (ns)      (ns)      violators (ns)      (ns)      violators
====== ================ ========= ========= ========= ========= ========= =========
func   slow_1p08V_125C  -3.782    -188.7    450       -6.458    -8,387.0  5,300
func   typ_1p20V_25C    0.013     0.0       0         -5.105    -7,814.7  5,434
func   fast_1p32V_m40C  2.108     0.0       0         -4.343    -8,236.5  5,603
shift  slow_1p08V_125C  13.024    0.0       0         -7.971    -61,512.3 10,610
shift  typ_1p20V_25C    13.643    0.0       0         -6.819    -57,843.6 10,780
shift  fast_1p32V_m40C  13.864    0.0       0         -6.294    -56,081.0 10,905
bist   slow_1p08V_125C  -3.782    -188.7    450       -6.458    -8,376.4  5,298
bist   typ_1p20V_25C    0.013     0.0       0         -5.105    -7,806.9  5,432
bist   fast_1p32V_m40C  2.108     0.0       0         -4.343    -8,229.9  5,599
====== ================ ========= ========= ========= ========= ========= =========

The check fails, as it must on these inputs. The top has no clock tree
yet, so ``clk_core`` reaches the top's flops on one unbuffered net (slew up
to 8.2 ns) after about 4 ns at the typical corner, while the span's flops
see 9.4 ns through that net and the span's own tree. Every path from the
top into a span therefore misses hold by about the difference (-4.483 ns
from ``u_ring_if.span_b_req`` to ``reg_req_q`` of ``u_span_b``), and in
``shift`` every path from ``scan_en`` into a span is among them. The same
skew gives the worst setup path, from ``u_span_ctrl.reg_ack`` in
``u_span_a`` to the enable of clock gate ``_1152_`` at the top (-3.782 ns at
the slow corner). The estimate also leaves 37 nets at the top without
parasitics, those of the input ports and of the output pads' pad pins,
which it does not write. A routed SPEF holds them.

The following table gives the worst setup paths across a span boundary of
that run.

======== ================ ============ =============================================
Slack    Corner, mode     Blocks       Start and end
(ns)
======== ================ ============ =============================================
-3.782   slow, func       u_span_a>top ``u_span_ctrl.reg_ack`` to ``_1152_/GATE``
-3.127   slow, func       u_span_a>top ``u_span_ctrl.reg_ack`` to
                                       ``u_ring_if.span_a_req``
-3.121   slow, func       u_span_a>top ``u_span_ctrl.reg_ack`` to
                                       ``u_ring_if.span_b_req``
-3.043   slow, func       u_span_a>top ``u_span_ctrl.reg_ack`` to
                                       ``u_ring_if.chip_req``
-2.577   slow, func       u_span_a>top ``u_span_ctrl.reg_ack`` to
                                       ``u_ring_if.error_timeout``
======== ================ ============ =============================================

7. Idle and One-Span Power
==========================

The specification limits the power in two modes against full load
(section 3.2, Modes). With both spans down and the AFE ports and the ring
live, the standard-cell power must be at most 15% of full load's. With one
span in data mode and the other down, the total core power, that is the
standard cells of all levels and the SRAMs without the pads, must be at
most 45% of full load's. ``scripts/power_ratio/power_ratio.py``
measures both on the routed databases from the activity of the testbench's
runs on the netlist, and ends with one line that starts with
``power_ratio:`` and PASS or FAIL.

7.1 Method
----------

The following table gives the runs of ``tb/`` that set the three modes and
the window over which activity is taken (``scripts/power_ratio/runs.toml``).
Each window opens a number of local symbols after the answer to a ring
write of the run.

============ ========== ================================ ========= =========
Mode         Run        Ring write                       Offset    Length
                                                         (symbols) (symbols)
============ ========== ================================ ========= =========
Full load    data       MODE of span B set to training   2,200     700
Idle         idle       SPAN_ENABLE set to 0             2         200
One span     one_span   MODE of span A set to data       30        390
============ ========== ================================ ========= =========

The full-load window lies in the data run's training, after both far ends
have started their training signal, where every echo, FFE and DFE tap
adapts on every symbol (192, 32 and 96 write-backs a symbol, counted on the
netlist). The workload run measures the throughput in the same state,
from local symbol 2,277, 300 far-end symbols after the far ends' training
reaches the ADC pins.
The one-span window is the testbench's own stretch (``ONE_SPAN_SYMBOLS``,
read from ``h2r_tb.sv``) less 10 symbols, so it lies between the run's two
count reads. Note that
the testbench marks no window of its own, so these positions follow the
order of its accesses and must be checked when the runs change.

The script works in the following steps:

1. OpenROAD writes the netlists of both databases, so that the simulated
   names are those of the databases.
2. Yosys models the kit's standard cells and pads from their typical
   Liberty (``read_liberty``). The latch cells ``sg13g2_slgcp_1``,
   ``sg13g2_lgcp_1`` and ``sg13g2_dllrq_1`` have models of their own in
   ``scripts/power_ratio/cells/``. Cells with a layout view only (bond
   pads, pad fillers, corners) get empty models. The SRAMs are the kit's
   models with ``FUNCTIONAL`` defined.
3. Verilator builds the netlist of the top and the span netlist under
   ``power_bench.sv``, which holds ``h2r_tb`` and opens and closes the
   window. ``power_main.cpp`` writes the SAIF (``--trace-saif
   --trace-underscore``) over the window only.
4. Each run is simulated, and its testbench verdict must be
   ``BENCH PASS``. The SAIF's duration is set to the window, and any
   ``/`` in a name is escaped, because ``read_saif`` would split there.
5. One OpenROAD session for each mode and level (the top, ``u_span_a``
   and ``u_span_b``) reads the database, its SPEF and the activity under
   the level's scope, and runs ``report_power`` at the typical corner
   (1.20 V, 25 C).

The standard-cell power of a mode is the sum of the sequential,
combinational and clock groups of the three levels. The pads and the span
abstracts at the top are left out. The SRAM power of both spans is the
macro group, from the kit's Liberty. The idle ratio divides standard-cell
power by full load's; the one-span ratio divides the core power (standard
cells and SRAMs) by full load's. The script prints both shares for every
mode. Until run 48 the script counted the one-span ratio in standard cells
only, against the specification's definition; the figures of section 7.2
and of runs 33 to 46 are of that count. Note that the
clocks are deleted after the constraints are read, because
``report_power`` otherwise toggles every pin of a clock network at the
clock's rate and ignores the simulated activity. With the clocks kept,
the gated span A of the idle run in section 8.2 showed 3.2 mW of clock
power, against 11 uW in all without them. The clock tree cells are
therefore reported in the combinational group.

All three runs simulate on the netlist within 8 minutes, so the activity
is the netlist's own and no activity of the RTL is mapped onto it.

The script fails when a ratio is above its limit, when the testbench fails
on the netlist, when a window does not open and close, when a build, run
or session fails or times out, or when an input is missing.

7.2 Result on the stand-ins
---------------------------

The following table gives the run of ``power_ratio.py
--estimate-parasitics`` on the stand-ins of section 7.2, with wires
estimated from their placement. All three runs passed the testbench on the
netlist. Power is in mW at the typical corner.

========= ======== ======== ======== ========== ======== ============= =====
Mode      Top      u_span_a u_span_b Standard   SRAMs    Share of full Limit
                                     cells                load
========= ======== ======== ======== ========== ======== ============= =====
Full load 1.122    26.641   26.607   54.370     25.927   100.0%
Idle      0.835    0.010    0.010    0.855      0.002    1.6%          15%
One span  0.981    26.087   0.010    27.078     6.372    49.8%         45%
========= ======== ======== ======== ========== ======== ============= =====

The idle figure passes, since the span-level gates stop both spans' clocks
and each span draws only its 10 uW of leakage. The top's flops on the
ungated ``clk_core`` make most of the 0.835 mW. The one-span figure fails at
49.8%. Span A in data mode draws 26.087 mW, 98% of a span in training, so
span A alone is 48.0% of full load, above the limit before the top is
counted. Its SRAM power halves in data mode (6.371 mW against 12.964 mW),
but that is not part of the ratio. Note that in the one_span run span A
enters data mode on the silent line, as the testbench's table of runs says,
so its receiver works on the echo alone. Whether data mode with a far-end
signal draws less has not been measured.

The following table gives the times of that run, whose simulations and
power sessions ran three at a time. The workload run is the longest,
because all of its 1.32 ms is at full load.

============================================ ==========
Step                                         Time (s)
============================================ ==========
Verilator build of the netlist               323
Run workload on the netlist (1.32 ms)        465
Run one_span on the netlist (0.90 ms)        136
Run idle on the netlist (1.58 ms)            27
Netlists, cell models and 9 power sessions   22
All, the runs side by side                   810
============================================ ==========

7.3 Bad Cases of Flat Timing and Power
--------------------------------------

The following table gives the bad case of each check and the result of
``make -f flow/own_power_timing.mk own-power-timing-bad``, which fails when
either check passes its bad case or fails it for another reason than the
case's own; the power ratio's bad case must fail on both ratios. It
simulates the databases that the make variables name, so it was run on the
stand-ins of section 7.2 with ``POWER_BAD=--estimate-parasitics``, and
again on run 48's final databases with their SPEF.

============= ========================================= ===================================
Check         Bad case                                  Result
============= ========================================= ===================================
flat_timing   ``flat_timing_bad/``, written by          FAIL, setup slack -1.230 ns
              ``scripts/flat_timing/make_bad_case.py``. (``u_span_b>top``) and -1.129 ns
              Two spans of one flop and 24 buffers      (``u_span_a>top``), and
              under a 1 ns clock, with the net of       ``buffer_7/X`` of both spans
              ``buffer_7`` left out of the span's SPEF  without parasitics
power_ratio   ``power_ratio_bad/runs.toml``, the idle   FAIL on run 48's databases and
              and one-span windows taken in the         SPEF: idle 97.3% of full load's
              workload run                              standard-cell power and one span
                                                        98.9% of its core power, in
                                                        1,828 s (on the stand-ins, with
                                                        the idle window only: idle
                                                        96.1%, in 736 s)
============= ========================================= ===================================

Both bad cases are under ``tests/cases/own_checks/``.

7.4 Not Run for Flat Timing and Power
-------------------------------------

Neither check has run on the final databases, which do not exist yet, so
no figure above is a sign-off figure. The following was not checked:

* The SPEF path of both scripts on routed parasitics. The flat sessions
  read SPEF only in the bad case, whose SPEFs are written by hand, and the
  power sessions read none.
* Whether OpenSTA joins the top's and the span's parasitics exactly at the
  span pins. A top net left out of the top's SPEF was reported as a partly
  annotated span driver in a trial of the bad case, so the boundary is seen,
  but the delays were not compared with a flat extraction.
* Flat timing with the top's clock tree, since the top stand-in is placed
  only.
* Power with a far-end signal in data mode, power at any corner other than
  typical, and glitch power, which the zero-delay simulation cannot show.
  The SAIF's high time is limited to the window, which is exact for the
  toggle counts and approximate for the state of a signal before the
  window.
* The testbench marks no window itself. The windows follow its ring writes
  and its ``WORKLOAD_SYMBOLS`` and ``ONE_SPAN_SYMBOLS``, and were placed for
  the testbench as read for these runs. A change in the order of its
  accesses can move them.

8. Bad Cases
============

The following table gives the bad case of each check, under
``tests/cases/own_checks/``, and the result of ``own-checks-bad``.

===================== ================================================= ==================================
Check                 Bad case                                          Result
===================== ================================================= ==================================
clock_gate_share      ``clock_gates_bad/``, a span of 4 flops with 2    FAIL, 4 of 10 flops behind
                      behind a gate, and a top with 2 flops that        gates (40.0%)
                      clocks both spans from ungated nets
flat_utilization      ``utilization_bad/``, DEFs of a small span and    FAIL, 89.2%
                      top, two spans of one SRAM each in a 360 um core
reset_xcheck          ``--no-reset``, ``rst_n`` never asserted          FAIL, 2,600 X samples
===================== ================================================= ==================================

9. Not Run
==========

The clock gate share has not been measured on the netlist after the clock
tree, and the utilization has not been measured after the clock tree or
with the final die. The reset check has not passed on the RTL as written,
and it has not been run on a netlist.

10. Strict Antenna Check
========================

Sign-off's antenna check reads the top's database, in which each span is an
abstract whose LEF carries no antenna values, so a net that crosses the
span's edge is judged without the gates and wires on the far side. The
kit's antenna deck reads the whole GDS, but it takes a net as protected
when any diffusion is on it at the end, the driver's included, even when
only a higher metal joins that diffusion. ``scripts/antenna/antenna_check.py``
runs a strict copy of the kit's deck on the chip's final GDS instead. It
ends with one line that starts with ``antenna_check:`` and PASS or FAIL,
and exits 0 only on PASS.

10.1 Method
-----------

The strict copy is written at run time to ``build/own_checks/antenna/``
from the kit's ``antenna.drc``, with the edits of the sed script in the
sign-off command's closing notes for ihp-sg13g2. The following table gives
them. Each must change exactly one line of the kit's deck, and the check
fails otherwise, so a new release of the deck cannot leave a copy that is
no longer strict.

==== ==================================== ========================================
Edit Kit's deck                           Strict copy
==== ==================================== ========================================
1    diode flag of the whole net,         0, so every net is held to the rules
     ``area(d) > 0.16 ? 1 : 0``           without a diode (Ant.b, Ant.d)
2    each layer's ratio from that layer   the diffusion layer is read with it
3    ratio ``area(layer) / area(gate)``   0 on a layer at which more than
                                          0.16 um2 of diffusion is joined
4    rule values beside the deck file     rule values from the kit's deck folder
==== ==================================== ========================================

A layer's ratio therefore counts only while the gate has no diffusion to
discharge into, and the cumulative sums of the kit's rules grow over those
layers alone. KLayout runs the copy in deep mode on the GDS
(``ANTENNA_GDS``, by default the top's ``6_final.gds`` in the build) with
``threads=4`` (``ANTENNA_THREADS``) and a time-out of 10,800 s
(``ANTENNA_TIMEOUT``). On run 48's GDS the copy took 6,149 s, and on run
49's 5,868 s, most of it in the cumulative ratio step, which ran on one
core.

Each marker of a cumulative rule carries the gate polygon and the ratios of
its net as values. The following table gives the ratio that the script
judges for each rule and the limit it holds.

======================================= ======================== =====
Rules                                   Ratio judged             Limit
======================================= ======================== =====
``Ant.b_Metal1``                        ``m1_ratio``             200
``Ant.b_Metal2`` to ``Ant.b_TopMetal2`` ``sum_m1_m2`` to         200
                                        ``sum_m1_tm2``
``Ant.d_Via1`` to ``Ant.d_TopVia2``     ``sum_v1`` to            20
                                        ``sum_v1_tv2``
======================================= ======================== =====

The check fails on any of the following:

* a ratio above its limit (the deck marks a ratio at or above it, so a
  marker at exactly the limit stands),
* a marker of a rule without a ratio (``Ant.a``, ``Ant.c``, ``Ant.g``,
  ``Ant.h``, ``Ant.i``) or of the diode rules ``Ant.e`` and ``Ant.f``,
  which the strict copy cannot raise,
* a rule value in a category's text other than the limit above,
* a report of another top cell, one that lacks any of the deck's 31
  categories or holds one more, a marker with other than one shape, with a
  value the script cannot read or without the ratio of its rule,
* a deck that exits with an error, logs one, stops before its last rule
  (``Ant.i``) or runs out of time, and a GDS in which it reads no Activ,
  GatPoly, Cont, Metal1 or Metal2 (an empty file or a wrong top cell),
* a crash of the script itself, whose traceback is printed.

A marker in the span's cell stands for both span instances, so it is counted
at both places. The gates of one net carry the same ratios, by which the
markers are grouped into nets. For each net over the limit, the script
finds the gate in the GDS and names the instance from the GDS's instance
names. It extracts the standard cell or SRAM that holds the gate to find
the pin label on the gate's net, and looks that pin up in the final
netlists (``ANTENNA_TOP_NETLIST`` and ``ANTENNA_SPAN_NETLIST``, the
``6_final.v`` of each level). A net on a span port is followed into the
top. Nets whose ratios lie between 200 and 220 are counted on their own,
for the reason of section 10.2.

10.2 Limit
----------

The specification gives no antenna figure of its own. The check holds the
kit's rules for a gate without a protection diode, 200 for the cumulative
metal ratio (Ant.b) and 20 for the cumulative via ratio (Ant.d). Sign-off's
antenna check takes the same 200 for metal from the technology LEF.

The closing notes that give the strict copy also say that a ratio up to
220 may stand, because the copy counts a driver without a diode strictly.
The check does not take that allowance. It is neither a rule of the kit
nor a limit of the specification, and no target is relaxed. The copy does
not over-count either, because a layer adds to the sum only while no
diffusion is joined, and that is when the gate collects charge with nowhere
to go.

10.3 Result of Top Run 39
-------------------------

``make own-antenna`` ran once on top run 39's ``6_final.gds`` (span run 38
in both instances), with the netlists of both runs. The deck took 2,025 s
and the whole target 2,029 s, on one core (100% CPU by ``time`` with
``threads=2``) and at most 2.8 GB. The check fails.

::

    markers: all                 148
    over the limit: 148 markers, 30 gates, 14 nets (9 of them with a metal ratio at or below 220)
    antenna_check: FAIL, 148 markers over the limit on 14 nets, worst Ant.b_Metal2 ratio 306.0 against
      200 at (373.660, 987.880) um, u_adc_a.u_toggle_sync.q$_DFF_PN0_ (sg13g2_sdfrbpq_2) pin SCE,
      net h2r_pad_net_1112_tree_0_10126

Every marker is a cumulative metal rule. No via, geometry or diode rule
marked anything. The following table gives the nets, each of the span's
in both instances (positions in u_span_a, chip coordinates in um). The
first rule is the lowest layer at which the sum is over 200.

====== ====== ==================== ============================================= ===================
Ratio  First  Gate at (um)         Instance and pin                              Net
       rule
====== ====== ==================== ============================================= ===================
306.0  Metal2 373.660, 987.880     ``u_adc_a.u_toggle_sync.q$_DFF_PN0_`` SCE     ``h2r_pad_net_1112``
                                   (``sg13g2_sdfrbpq_2``)                        ``_tree_0_10126``
251.1  Metal4 773.635, 2,584.618   ``g_lane[0].u_tap.g_256x32.u_macro``          ``net4763``
                                   ``B_BIST_ADDR[4]``
220.4  Metal3 752.725, 1,977.182   ``u_hist.g_256x32.u_macro``                   ``net4756``
                                   ``B_BIST_ADDR[6]``
219.8  Metal4 957.235, 2,211.528   ``g_lane[1].u_tap.g_256x32.u_macro``          ``net61``
                                   ``A_DIN[22]``
219.1  Metal4 939.555, 2,211.528   ``g_lane[1].u_tap.g_256x32.u_macro``          ``net60``
                                   ``A_DIN[21]``
213.3  Metal4 868.835, 1,941.770   ``u_hist.g_256x32.u_macro`` ``A_DIN[17]``     ``net139``
208.7  Metal4 642.565, 1,530.722   ``u_eq.g_512x32.u_macro`` ``A_BIST_BM[12]``   ``net1596``
201.8  Metal2 1,314.925, 692.755   ``hold1596`` A (``sg13g2_dlygate4sd3_1``)     ``reg_addr[2]``
====== ====== ==================== ============================================= ===================

The worst net is that of sign-off's open antenna item, whose 305.6 is the
Metal2 ratio alone (the deck reads 305.6 on Metal2 and 0.4 on the cell's
Metal1). It carries 14 antenna diodes from the repair rounds, but no
diffusion joins the gate's Metal2 below Metal3. The net ``reg_addr[2]``
sums 197.9 on Metal2 and 3.9 on the delay cell's own Metal1. Neither top
net reaches a span pin in the final netlist. The other six are span nets into SRAM pins,
where the gate is an input register of the SRAM (``RSC_IHPSG13_DFNQMX2IX1``)
and most of the sum lies on Metal3 or Metal4 before the driver joins.
Sign-off passes them at the span, with the antenna values of the SRAM's
LEF, and the cause of the difference was not looked into. No net that
crosses the span's edge is marked. With the allowance of 220, three nets (306.0,
251.1 and 220.4, the last two in both spans) would still fail.

The kit's deck, unedited, ran on the same GDS beside the check
(``threads=1``, 2,106 s) and marked nothing, the worst net included.

10.4 Bad Cases
--------------

``tests/cases/own_checks/antenna_bad/make_antenna_bad.py`` draws the bad
case and its good twin at run time, so no GDS is committed. The gate is an
NMOS of 0.13 by 0.5 um in a cell of its own with pin ``A`` on Metal1, as a
gate inside the span would be. A 150 um Metal2 wire in the top runs from
the pin to a diffusion of 1 um2, which only a Metal3 jumper joins. The
good twin joins the wire to the diffusion on Metal2. The changed deck is
the kit's deck with its diode flag written ``>=``, as a new release might
write it. The following table gives the result of ``make own-antenna-bad``,
which took 5 s and fails when any case gives another verdict or another
reason.

============ ===================================== ================================================
Case         Input                                 Result
============ ===================================== ================================================
Good twin    driver joined on Metal2               PASS, no marker
Bad case     driver joined only on Metal3          FAIL, 6 markers on 1 net, Ant.b_Metal2 to
                                                   Ant.b_TopMetal2, ratio 463.8 at ``victim`` pin A
Changed deck kit's deck with ``area(d) >= 0.16``   FAIL, edit "diode flag held at 0" hits 0 lines
============ ===================================== ================================================

The kit's deck, run by hand on the bad case, marked nothing. The following
failures were also tried by hand on the bad case and are not kept as
cases: a wrong top cell (the deck exits 1), a time-out of 1 s, a GDS of one
Metal1 box (no Activ read), a report cut short (XML error), a report
without the ``Ant.h`` category and a marker without its ratio. Each failed
with its own reason.

10.5 Not Checked
----------------

* The ratios were compared with another tool only on the worst net, where
  sign-off's 305.6 matches the deck's Metal2 ratio.
* The copy treats more than 0.16 um2 of diffusion as full protection from
  that layer on, so a net with a diode is never held to the kit's Ant.e
  (20,000) or Ant.f (500), nor to the technology LEF's diode-area curve.
  The kit's own deck covers those rules, and run 39 passes it.
* The filled GDS (``6_final_filled.gds``) was not run. The fill was taken
  to join no net, which was not checked.
* Naming reads the pin labels of Metal1 to Metal4 in the cell that holds
  the gate, and takes bus bits in the netlist as MSB first. A gate whose
  net has no label is given by its cell only. Markers are grouped into nets
  by equal ratios, which two different nets could share.
* The default ``ANTENNA_GDS`` ran on runs 46, 48 and 49 (run records):
  21 nets, one net and no marker; on run 56: 3 nets; on run 57, before
  and after its top's hold patch, and on runs 58 and 59: no marker.
  ``own-antenna-bad`` is not a step of ``make ci``.

11. Data and BIST Runs on the Final Netlists
=============================================

The specification's latency (ADC port to the other span's DAC port within
40 symbol periods, with the store centred, both directions) and its BIST
of all ten SRAMs are to be shown on the final netlists of both levels.
Sign-off's gate simulation of the top simulates the top's netlist with the
spans as RTL, and the span's gate simulation the span alone, so neither
shows them on both netlists at once.

``scripts/netlist_runs/netlist_runs.py`` (``make own-netlist-runs``) uses
the simulation that the power check builds (section 7): both levels'
netlists, written by OpenROAD from the final databases, with the cells'
Liberty functions and the kit's SRAM models, under the chip bench. The
power check's workload run is the bench's data test on it; this check reads
that run's log for the bench's verdict and its latency line, and runs the
bench's bist test on the same simulation. The bist test sets BIST mode
over the register ring, starts BIST in both spans, waits for the done
interrupt, and reads each span's STATUS, BIST_RESULT and interrupt status
back over the ring; it then rewrites taps and checks that a request
during training is refused. The check passes when both runs give BENCH
PASS, both latencies are at most 40 symbols, and the bist run made checks
and saw span A's done interrupt. It fails when the simulation is older
than a netlist, or the data log older than the simulation, so it runs
after the power check (``make signoff`` chains the two).

The simulation is functional: it reads no SDF, so it shows the netlists'
logic and not their timing, which sign-off and flat timing judge. The
SRAM models are the kit's behavioural ones, as in sign-off's gate
simulation.

The following table gives the result on run 49's netlists (the span of run
48 and the top of run 49), from the power check's build of that run.

========================== ===================================================
Run                        Result
========================== ===================================================
data (the power check's    BENCH PASS; latency A to B 30.98, B to A 30.56
workload run)              symbols; 1,025 s
bist                       BENCH PASS; 112 checks; span A's BIST done
                           interrupt 88,800 ns after the start request; 15 s
========================== ===================================================

``make own-netlist-runs-bad`` runs the script on hand-written logs in
``tests/cases/own_checks/netlist_runs_bad/``: the good pair passes, and a
data log at 41.25 symbols from B to A, a bist log ending in BENCH FAIL and
a data log without its latency line each fail for their own reason. It is
not a step of ``make ci``.

12. Output Pads at the Board Load
=================================

The specification's board load of 5 pF lies above the 2.63 pF
``max_capacitance`` of the output pad ``sg13g2_IOPadOut30mA`` in the kit's
slow Liberty, and sign-off holds the pads to their tables instead of that
limit. ``make own-pad-load`` gives each output pad's transition and delay
at that load, for the integration notes.

One OpenSTA session reads the top's final netlist, the slow corner's
standard-cell and pad Liberty, the span's slow timing view, the slow SPEF
of the top's sign-off and the functional constraints. It records the load
that the constraints set on each output, sets 5 pF (``PT_BOARD_LOAD``)
and prints, for every output port, its pad cell, the slew at the pad's
``c2p`` input and the transition and delay from ``c2p`` to ``pad``, rise
and fall, without the sign-off derate. It fails when a file or setting is
missing, when a port is not driven by an ``sg13g2_IOPad*`` pad of its own,
has no parasitics or no arc, or when a figure cannot be read. Run on a
missing SPEF it fails with ``pad_load: FAIL, missing`` and the path; a
netlist with ``scan_out[1]`` driven by a buffer, a SPEF without the net of
``dac_a_data[0]`` and a load given as ``5pF`` each failed with their own
message, in trial runs outside the repository.

The transitions are the timer's, which sign-off uses. They differ from a
plain lookup in the pad's tables: at 5 pF and 0.5 ns of input slew the
rise table gives 1.55 ns where the timer reports 1.67 ns, and the fall
table 1.85 ns where it reports 1.83 ns. The delays agree with the tables.
The tables are indexed at 2, 6, 14, 18, 24 and 30 pF, so 5 pF is
interpolated.
