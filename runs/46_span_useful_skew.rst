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
ns in runs 44 and 45. The final span has 135 skew stages. Round 1's hold
miss was a scan data input (``g_lane[1].u_lane.addr_3[1]``, -0.10 ns at
the fast corner) behind a clock leaf that the round had split.
