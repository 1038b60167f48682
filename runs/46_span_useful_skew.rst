================================================
Run 46: useful skew in the span's ECO, the chip
================================================

Run 46 takes run 44's routed span (the router's database, the same as a
build from synthesis of this commit gives, since no input of the stages up
to routing changed) through the ECO of commit fcfb073, then the span's
finishing stage and its views, and builds the top on those views from
synthesis on. Every stage ran with the flow's own commands and eight
threads, in a build folder of its own.

1. Cause
========

Run 45's last miss was -0.257 ns at ``g_lane[1].u_lane.tap_b_wdata[2]``
(9 endpoints, all in lane 1's tap write data). Its sign-off path report
shows the launch register ``step_held[1]`` clocked at 2.820 ns and the
capture register at 2.586 ns (the clock tree builder had put six delay
buffers on the echo gate's ungated branch and three on the branch behind
the write-data gate), and a data path of 7.8 ns through the kept
sign-data adder, the clamp and its select's fanout buffers. Read on the
ECO's last database at the slow corner, every failing register had 7.4
ns or more of setup slack on the paths that it launches and 0.46 ns or
more of hold at its inputs. Each earlier ECO round that rebuilt the data
path read 0.4 to 0.6 ns better before routing than after.

2. Change
=========

* The span's ECO (``flow/scripts/eco.tcl``, useful skew) delays the clock
  pin of a register whose data input misses setup by less than 0.25 ns,
  one ``sg13g2_buf_1`` a stage beside the register, worst endpoint first,
  while the endpoint improves. A register gets a stage only while its own
  launched paths keep 0.55 ns of setup, its data input 0.2 ns of hold
  (the flow's margin of 0.1 ns and one more), and four stages at most in
  a round. Registers on port paths keep their clocks. The stages keep
  their size (the ECO sizes its other new buffers up to ``sg13g2_buf_4``).
  The target lies above the flow's setup margin (0.2 ns), so that the
  setup repair after it leaves those paths alone.
* The top's ECO puts delay cells behind each converter, ring and scan
  input pad in its functional hold sessions, each port judged by its own
  worst hold slack (the hold trunks had judged the design's worst, so
  that only the first port listed got cells).
* The top's flow repairs hold into both spans with a clock uncertainty of
  0.18 ns at their clock pins in place of 0.05 ns, for run 44's flat
  timing, which read 0.123 ns less hold at ``u_span_b/adc_sample[7]``
  than the top's sign-off on the span's views.

3. Trials
=========

A first trial of the skew without the hold bound and with its stages
sized up to ``sg13g2_buf_4`` delayed 179 clock pins in round 1, which
routed at +0.098 ns of setup (-0.933 ns before it), with hold -0.097 ns
and five pins over 300 fF. Its round 2 routed at -0.125 ns and was not
taken: ``u_hist.bist_mismatch`` and ``g_lane[1].u_tap.bist_mismatch`` had
four and eight stages, and round 2's hold repair put two
``sg13g2_dlygate4sd3_1`` on the setup path of the first. The hold bound
and the four-stage limit come from that trial.

The top's ECO with the per-port trunks ran on the top of run 45 (six
threads, outside this run): its fast-corner hold session of round 1 put
five to eight delay cells behind each of the 14 pads and read +0.081 ns
before routing, where run 45's had stopped at -1.327 ns
(``u_adc_b.frame_in_q``), and its slow-corner session read +0.198 ns with
nothing to repair. With the spans' hold uncertainty as well it added 1,110
cells in that session against 991, and both rounds and the shift round
routed.

4. Span ECO
===========

The following table gives the ECO's own extraction at the slow corner
(setup) and at both corners (hold).

================= ========== ========= ========= ====== =========== ===========
Database          Setup (ns) TNS (ns)  Hold (ns) Slew   Cap. pins   Skew stages
================= ========== ========= ========= ====== =========== ===========
Routed (run 44)   -0.933     -5.55     -0.077    15     18          0
ECO round 1       +0.169     0.00      -0.095    0      2           124
ECO round 2       +0.227     0.00      +0.014    0      0           11
ECO round 3       nothing to repair
================= ========== ========= ========= ====== =========== ===========

Round 1 added 1,832 cells and routed 1,052 nets again, and read +0.197 ns
before routing; round 2 added 151 cells and read +0.166 ns before
routing. Both routed within 0.03 ns of their estimate, against 0.4 to 0.6
ns in runs 44 and 45. The final span has 135 skew stages on the clock
pins of 49 registers: 20 in the echo lanes' update (``g_lane[*].u_lane``),
8 in the precoder, 6 each in the echo control and timing recovery, 3 in
the FFE, 2 each in the elastic store and the rate converter, and one each
in a tap SRAM's BIST compare and the history's. Round 1's hold
miss was a scan data input (``g_lane[1].u_lane.addr_3[1]``, -0.10 ns at
the fast corner) behind a clock leaf that the round had split.

5. Span sign-off
================

``signoff run signoff/h2r_span.toml -j 6 --record`` on run 46 took 41
minutes (with the top's flow beside it) and gave **SIGNOFF PASS**: 28
checks passed, and frozen, rebuilt, levels, goals, faults and record were
not applicable (record is renewed by ``--record``).

=============== =========================== ===========================
Item            Run 45                      Run 46
=============== =========================== ===========================
Setup           -0.257 ns, 9 endpoints      +0.227 ns (func, slow)
Hold            +0.100 ns                   +0.014 ns
Capacitance     met                         met
Clock pin slew  met                         met
Port skew       met                         met
DRC / LVS       pass / pass                 pass (3 of 3) / pass (12 of 12)
Gate simulation 14 of 14                    14 of 14
=============== =========================== ===========================

The setup figure is the worst of every mode and corner; the functional
mode's slow corner holds it. The worst setup path is no longer lane 1's
clamp: it is the Viterbi decoder's clock-gate enable, abridged here from
sign-off's report (func, slow corner, times in ns)::

    u_viterbi.pair_one[1]/CLK            2.809  (launch clock, behind two gates)
    u_viterbi.pair_one[1]/Q              3.216
    ... 43 cells, two sg13g2_buf_8/16 fanout buffers at 5.9 to 6.1 ns
    _54753_/Y (sg13g2_nand4_1)           9.734  (32.4 fF, 0.54 ns)
    _58999_/GATE (sg13g2_slgcp_1)       10.195  data arrival
    _58999_/CLK                         10.688  (capture clock 2.058 ns
                                                 after the edge)
    uncertainty -0.260, CRPR +0.143, gating setup -0.149
    slack                               +0.227

The worst hold path is a scan data input at the fast corner,
``u_hist.a_rdata[18]`` to ``u_echo_ctrl.hist_x[6]/SCD``, +0.014 ns, with
no cell between the two registers. The hold figure, 14 ps, is thin: it is the
ECO's second round's (+0.014 ns in its own extraction), and sign-off's
extraction gave the same.

6. Top
======

The top was built from synthesis on run 46's views: synthesis to
detailed route took 7 minutes, and the whole stage to the filled GDS 34
minutes, most of it the ECO below.

==================== ========== ========= ============ ======= =====================
Session              Setup (ns) Hold (ns) Cells added  Routed  Note
==================== ========== ========= ============ ======= =====================
Round 1, main        +0.538     (both)    35           13 nets setup from -0.076
Round 1, hold, fast  +5.176     +0.081    1,135        408     trunks, 5 to 9 cells a pad
Round 1, hold, slow  +0.539     +0.323    0            0       nothing to repair
Round 2, main        +0.540     (both)    55           2 nets
Round 2, hold, fast  +5.176     +0.092    0            0       nothing to repair
Round 2, hold, slow  +0.540     +0.324    0            0       nothing to repair
Shift, hold, fast    +13.679    +0.084    542          80      scan_en trunk, 5 cells
Shift, hold, slow    +11.618    +0.288    0            0       nothing to repair
==================== ========== ========= ============ ======= =====================

Hold in the sessions with both corners loaded reads -1.7 to -3.6 ns, the
known effect of the DAC clocks' latency with two corners in one session;
the one-corner sessions are the ones that repair. Setup is at the slow
corner, hold at the session's corner before its repair (after it for the
rows that repaired), both against the flow's constraints with the spans'
hold uncertainty of 0.18 ns.

``signoff run signoff/h2r_top.toml -j 8 --record`` took 38 minutes and
gave **SIGNOFF PASS**: 30 checks passed, among them levels (the span's
report reads PASS), goals (die area 8,267,508 um2), slack (setup +0.510
ns at ``u_span_a/reg_ack`` to ``u_ring_if.response_rdata[27]``, hold
+0.085 ns at the fast corner at a scan data input of ``u_ring_if``), DRC
with the density rules, LVS (24 of 24), gate simulation (24 of 24),
mutants (86.7%, control 90%) and IR drop (0.80%). Frozen, rebuilt,
faults and record were not applicable.

7. Own checks
=============

================================= ======================================================
Check                             Run 46
================================= ======================================================
Flat timing (``own-flat-timing``) pass: setup +0.227 ns and hold +0.014 ns (inside the
                                  span); across a span's edge setup +0.381 ns and hold
                                  +0.195 ns (run 44: -0.041 ns); 9 sessions, 142 s
Utilization (``own-utilization``) pass, 52.3%
Clock gates                       pass, 98.6% of flops
Reset X check                     pass
Scan shift and capture            pass, 3 chains
Power ratios                      fail: one span 51.3% against 45%, idle 6.0%; full load
                                  62.62 mW of standard cells (1,029 s)
Strict antenna deck               fail: 21 nets (186 markers), worst 273.6 at
                                  ``B_BIST_ADDR<7>`` of lane 0's tap SRAM, 8 nets at or
                                  below 220 (2,750 s)
Hand-off views (``make handoff``) pass, 21 views, each from run 46
================================= ======================================================

Flat timing warns, in every session, that the top's SPEF names the bond
pad cells (``IO_BOND_*``), which the top's netlist does not hold; no net
was left without parasitics. The one-span power and the strict antenna
copy stay open (``signoff/pending``); neither was worked on in this run.

The strict copy's worst net was read once more with the router's own
check (``check_antennas -verbose`` on the span's final database): the net
into ``B_BIST_ADDR[7]`` of lane 0's tap SRAM reads a Metal4 partial ratio
of 184.7 and a cumulative ratio of 192.1 against 200, from the SRAM LEF's
gate area of 0.20085 um2, where the copy reads 273.6 on the GDS. Either
the copy finds less gate behind that pin (about 0.14 um2, if both read the
same metal) or more metal; the two were not separated. The router's
antenna repair, which works to the LEF's figures, had 4% of margin there.
A repair with a ratio margin of about 30% on the nets into SRAM inputs
would answer it; it was not tried.
