=============================================
Runs 47 and 48: antenna margin at both levels
=============================================

Run 47 takes run 46's databases through a new antenna stage at each level
(commit 7e836c2), on the machine that had built run 46. Run 48 builds the
whole chip again from synthesis on a new machine, from the same commit,
with eight threads, and is the run that was signed off below.

1. Cause
========

The strict copy of the kit's antenna deck (``make own-antenna``) marked 21
nets on run 46's chip GDS, where sign-off's antenna check and the router's
own check passed. Read with ``check_antennas -verbose`` on run 46's
databases, the copy's ratio was 1.02 to 1.46 times the router's
cumulative ratio at the nine SRAM input pins it marked (273.6 against
192.1 at ``B_BIST_ADDR[7]`` of lane 0's tap SRAM, on Metal4), and 1.006
times at a standard cell (200.7 against 199.6 at the input of a nand4
behind an ECO buffer). The router judges an SRAM input by the gate area
of the SRAM's LEF, and its repair stops at the limit, so that a pin it
leaves at 96% of the limit can be over it in the copy.

At the top, the router sees no metal of a net inside a span. The hold
buffer ``hold527`` on ``span_b_rdata[6]`` read 56.7 in the router and
240.0 in the copy, because the ECO had put it on a span output after the
flow's diodes at span outputs had been placed.

2. Change
=========

A new stage after the ECO (``flow/scripts/antenna_margin.tcl``) reads the
router's cumulative ratio at every pin, on each metal layer that no
diffusion of the net has joined yet, and puts an ``sg13g2_antennanp``
beside each pin above a share of the limit of 200: 60% at an SRAM or span
input, which covers a copy that reads up to 1.67 times the router, and
90% at a standard cell. At the top, each gate that a span output drives
gets a diode within 20 um as well. The diodes are placed and legalized
with every other cell locked, their nets are routed again incrementally,
the router's antenna repair runs up to three times, and the ratios are
read again. At the span, one more ECO round follows when the diodes'
routes miss setup, hold, slew or capacitance in the ECO's own extraction,
and the margin stage runs once more after it.

3. Run 47
=========

The following table gives the span's figures in the ECO's own extraction
(slow corner for setup, both corners for hold) on run 46's databases.

====================== ========== ========= ====== =========== ======
Database               Setup (ns) Hold (ns) Slew   Cap. pins   Diodes
====================== ========== ========= ====== =========== ======
Routed ECO (run 46)    +0.227     +0.014    0      0           0
Antenna margin         +0.143     +0.013    0      2           66
ECO round 4            +0.202     +0.101    0      0           66
(before routing)
ECO round 4, margin    +0.127     +0.074    0      0           67
====================== ========== ========= ====== =========== ======

The margin put 66 diodes (29 at SRAM pins, 37 at standard cells) and
routed 59 nets again, with one round of the router's repair, and left no
pin above its share. Two pins then read over 300 fF:
``g_lane[0].u_lane.tap_addr[2]`` from ``u_echo_ctrl.lane_tap_addr[2]``
(0.34 pF, rerouted beside a new diode) and a fanout buffer's output (0.31
pF, by coupling). ECO round 4 added five skew stages and split the second
net (36 cells, 38 nets), and the margin's second pass put one more diode.
The first try of the round stopped on a diode name that the first pass
had used; the stage now numbers new diodes after the existing ones.

4. Run 48
=========

Run 48 started from an empty build folder. Synthesis to global route
repeated run 44 (repair slack -0.573 ns, TNS -5.69 ns), detailed routing
took 132 minutes with another four-thread run beside it (run 44: 65
minutes) and the same three antenna rounds of the router (27, 2 and 1
nets), and the ECO's
rounds and both antenna stages gave run 46's and run 47's figures to the
picosecond: +0.169 and +0.227 ns for the ECO, +0.143 ns with two pins over
300 fF after the margin, and +0.127 ns setup and +0.074 ns hold after the
antenna ECO round.

At the top, the margin put six diodes (two by ratio and four at loads of
span outputs), rerouted six nets and left no pin above its share. The
ECO's extraction with both corners loaded read the same figures before
and after it (setup +0.611 ns, and the hold, slew and capacitance
readings of that session that section 6 of run 46's record explains).

5. Checks of run 48
===================

``signoff run signoff/h2r_span.toml -j 4 --record`` ran beside the top's
flow and the strict antenna copy, took 117 minutes and gave **SIGNOFF PASS**: 28
checks passed, with setup +0.127 ns and hold +0.098 ns (run 46: +0.227
and +0.014 ns), gate simulation 14 of 14 and mutants passing.

A first top sign-off was started while the span's was still in its gate
simulation, and its LVS item stopped with an error on ``h2r_span``
("nothing shows that this macro is clean"), since the span's LVS record of
the new run did not exist yet. It was stopped there. ``signoff run
signoff/h2r_top.toml -j 8 --record`` then ran again once the span's report
said PASS, beside the strict antenna copy and the power check, and gave
**SIGNOFF PASS** in 80 minutes: 30 checks passed. The following table
gives its main figures beside the span's.

=========================== ======================== ========================
Item                        Span (``h2r_span``)      Top (``h2r_top``)
=========================== ======================== ========================
Setup, every mode, corner   +0.127 ns                +0.611 ns
Hold                        +0.098 ns                +0.085 ns
Static IR drop, VDD / VSS   0.026% / 0.034%          0.649% / 0.784%
                            (limit 0.6%)             (limit 1.0%)
Mutants, all / control      86.7% / 75%              86.7% / 90%
Gate simulation             14 of 14                 24 of 24
LVS / DRC                   pass / pass (4,331 s)    pass (24 items) / pass,
                                                     density included
                                                     (4,211 s)
Cell area (um2)             730,220 with SRAMs       59,886
=========================== ======================== ========================

The following table gives the project's own checks on run 48's final
databases. Flat timing was run again on the parasitics of the top's
sign-off that passed, and gave the figures of its first run.

================================= ======================================================
Check                             Run 48
================================= ======================================================
Flat timing (``own-flat-timing``) pass: setup +0.128 ns and hold +0.085 ns in 9
                                  sessions (280 s); across a span's edge setup +0.482
                                  ns and hold +0.189 ns (run 46: +0.381 and +0.195 ns)
Utilization                       pass, 52.3%
Clock gates                       pass, 98.6% of flops (11,116 of 11,269)
Reset X check                     pass
Scan shift and capture            pass, 3 chains
Power ratios                      pass: one span 43.3% of full load's core power
                                  (limit 45%), idle 6.0% of full load's standard-cell
                                  power (limit 15%); see section 6
Strict antenna deck               fail, 1 net (10 markers on 2 gates): ``hold525`` on
                                  ``span_b_rdata[6]`` at a Metal3 ratio of 240.0; run
                                  46's 20 span nets are clear; see section 7
Hand-off views (``make handoff``) pass, 21 views, each from run 48
================================= ======================================================

6. Power of run 48
==================

``make own-power-ratio`` ran on run 48's final databases and their SPEF
(the flow's extraction), with activity from the testbench's runs on the
netlists of both levels in Verilator, and power at the typical corner
(1.20 V, 25 C). The first two tries stopped at the script's 900 s limit
for one testbench run, in the data run, which took 1,284 s beside the
other runs; the limit is now 2,400 s. The whole check took 2,185 s.

The specification counts the one-span ratio in total core power (the
standard cells of all levels and the SRAMs, without the pads), and the
idle ratio in standard cells only (section 3.2, Modes). Up to run 46 the
script counted both in standard cells, and the one-span figure of 51.3%
in the earlier records is that count. The script now prints both shares
and judges each ratio by its own count. Power is in mW.

========= ======== ======== ======== ========= ======== ======== ========= =========
Mode      Top      Span A   Span B   Standard  SRAMs    Core     Cells     Core
          cells    cells    cells    cells                       share     share
========= ======== ======== ======== ========= ======== ======== ========= =========
Full load 3.785    29.388   29.490   62.663    26.223   88.885   100.0%    100.0%
Idle      3.712    0.035    0.035    3.782     0.002    3.784    **6.0%**  4.3%
One span  3.747    28.339   0.035    32.121    6.377    38.498   51.3%     **43.3%**
========= ======== ======== ======== ========= ======== ======== ========= =========

The ratio that the specification limits is in bold. Of the core power,
internal power is 79.3% at full load, 61.0% idle and 75.7% with one span;
switching 20.6%, 36.5% and 24.1%; leakage 0.1%, 2.5% and 0.2%. The
windows are those of ``scripts/power_ratio/runs.toml``: full load from
4,318,691 to 5,671,812 ns of the data run, idle from 1,190,130 to
1,576,736 ns of the idle run, and one span from 146,175 to 900,056 ns of
the one_span run. Span A's standard cells in data mode draw 96% of their
training power, as in run 46 (section 1 of the power document), so the
standard-cell share alone stays above 45%; the SRAMs' power falls by half
in data mode, which brings the core share under the limit.

``runs/48_power_by_unit.txt`` gives span A's power by unit, SRAM and
clock branch in both windows (``scripts/power_ratio/unit_power.py`` on
``instance_power.tcl`` sessions; its sums equal the table above: 42.497
and 34.715 mW). In data mode the equalizer SRAM and its port fall from
2.79 to 0.71 mW, the tap SRAMs from 9.34 to 3.93 mW and the DFE from 0.98
to 0.33 mW, while the Viterbi decoder and the transmitter's precoder start
(1.19 and 1.39 mW with their clock branches). The clock root and the
receive and echo trunks (7.98 mW) are the same in both windows, and lane
0's clock branch falls only from 3.20 to 3.01 mW.

7. Strict antenna copy of run 48
================================

``make own-antenna`` ran on run 48's chip GDS. The first try, with two
threads beside the top's sign-off and the power check, reached its
5,400 s limit in the last layer (TopMetal2); the second, with four threads
and a limit of 10,800 s, took 6,149 s. KLayout's cumulative ratio step ran
on one core in both.

It marks one net, where run 46 gave 21: the top hold buffer ``hold525``
(``sg13g2_dlygate4sd3_1``) on ``span_b_rdata[6]``, at a cumulative Metal3
ratio of 240.0 against 200, and the same on every layer above. Run 46's
hold buffer on that net read the same 240.0. All 20 span nets of run 46
(SRAM BIST address and mask pins, an SRAM data pin and an ECO buffer's
net) are clear with the span's 67 diodes.

The antenna stage at the top put the diode ``span_antenna_208`` on that
net, 7.5 um from the buffer's input. The copy zeroes a layer's ratio only
where a diffusion joins the gate through that layer and those below it.
The net's route in the final DEF runs from the buffer's input on Metal3
east to x = 1,382.40 um, down on Metal2 and east on Metal3 to span B's
pin at (1,403.04, 782.88) um. The diode's pin is joined by Metal1 to
Metal3 up to (1,377.12, 805.98) um, climbs to Metal4 there and comes down
onto the buffer's Metal3 trunk at (1,377.12, 799.68) um. The diode
therefore joins the gate only through Metal4, and the copy counts the
buffer's Metal1 to Metal3 wiring, with the span's wiring behind its pin,
without it. The antenna stage's reading of the router's ratios left no
pin of the top above its share, and sign-off's antenna check passes. A top
ECO that joins the diode below Metal4 was not run: with the top's stages
after it, its sign-off and this check, it takes about three hours.

8. Release runs of run 48
=========================

``signoff run --release`` ran on both levels of run 48 into folders of
their own, the span's first (-j 6, about 90 minutes) and the top's after
it (-j 10, 74 minutes). Both gave **SIGNOFF PASS**: the span with 29 checks
and the top with 31, each with its record item, which compares the figures
with ``runs/signoff.csv``. The span's DRC printed that the kit's extra
rules were not run, as at a release of over 10,000 cells (1,623 s); the
top's DRC, with its own 1,022 cells and the span as a black box that
passed in the span's release run, took 4,412 s. Release 1.0 was not made: the
strict antenna copy's row stays open (section 7), and ``make signoff`` from
a clean checkout was not run after these.
