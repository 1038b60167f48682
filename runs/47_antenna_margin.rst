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

The top's sign-off was started while the span's was still in its gate
simulation, to save time, and its LVS item stopped with an error on
``h2r_span``: "nothing shows that this macro is clean", since the span's
LVS record of the new run did not exist yet. The run was stopped there and
was not repeated in this run, so the top of run 48 has no sign-off.

The following table gives the project's own checks on run 48's final
databases. Flat timing read the top's parasitics that the stopped sign-off
had extracted.

================================= ======================================================
Check                             Run 48
================================= ======================================================
Flat timing (``own-flat-timing``) pass: setup +0.128 ns and hold +0.085 ns in 9
                                  sessions; across a span's edge setup +0.482 ns and hold
                                  +0.189 ns (run 46: +0.381 and +0.195 ns)
Utilization                       pass, 52.3%
Clock gates                       pass, 98.6% of flops (11,116 of 11,269)
Reset X check                     pass
Scan shift and capture            pass, 3 chains
Power ratios                      not read: the workload run on the netlist hit its
                                  900 s time-out with 14 threads busy (idle and one-span
                                  runs passed); run 46's 51.3% stands
Strict antenna deck               not finished: started at 15:18 on run 48's GDS with
                                  two threads beside the other runs; run 46's 21 nets
                                  stand
Hand-off views (``make handoff``) pass, 21 views, each from run 48
================================= ======================================================
