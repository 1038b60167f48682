=================================================
Runs 31 to 35: the top's clocks and hold balanced
=================================================

Run 30 missed hold into the DAC domains (-3.60 ns in func at the fast
corner, -3.01 ns in shift) and failed the clock checks. Runs 31 and 32 start
from run 30's placement, with run 26's span views, and change only the
steps from the clock tree on.

Run 31: DAC dividers from the delay chain
=========================================

Each DAC clock is its divider register's output through the test clock
multiplexer. The divider sat on a leaf of clk_core's tree, behind the 32
buffers that meet the spans' latency, so the DAC registers were clocked 2.1
to 2.5 ns after clk_core's (typical corner). In a session with the slow and
the fast corner loaded, the flow also gave the fast corner the slow
latency up to the divider and read the paths at -6.4 ns::

    Startpoint: u_tx_timer.dac_load$_DFF_PN0_ ... Corner: fast
       0.297    0.297 ^ clk_core (in)            <- slow corner's pad delay
       ...      4.293 ^ u_dac_a.divider_q$_DFF_PN0_/CLK
    -3.428   slack (VIOLATED)

Read with the fast corner alone, the same path had -0.029 ns. The post-tree
step (``flow/scripts/dac_clock_tap.tcl``) now takes each divider's clock and
the multiplexer's test input from the delay chain, at the tap whose DAC
registers' mean arrival meets clk_core's (slow corner), replaces the
``sg13g2_mux2_1`` by ``sg13g2_mux2_2`` and buffers the branch to the DAC
clock pad. The ECO round repairs hold in a session with the fast corner
alone. Sign-off's timing (``--only slack,clocks,electrical``) then passed
hold in func and bist, and the DAC multiplexers' load. Left were shift
hold (-4.25 ns, slow), 530 ps of slew at two DAC clock pins, and shift port
skew of 2.89 ns: the ring and converter registers, on trees without a delay
chain, came 2.9 ns before clk_core's mean.

The 530 ps came from the tree builder, which left the DAC register trees
near the die's centre while the registers sit beside their pads, 0.9 mm
away.

Run 32: trees beside their registers, chains for the other clocks
=================================================================

Run 32 moves every buffer of each DAC register tree to the centre of the
registers it clocks, the DAC reset synchronizer to its DAC, and the
multiplexer and divider beside the tree's root, fed from the tap through
two buffers. The ring and converter trees get delay chains of their own
until their registers' mean arrival meets clk_core's::

    dac_clock_tap: DAC dividers and test clocks on tap 24 (h2r_span_latency_net_23631)
    post_cts_top: 44 buffers ahead of the clk_ring tree, its registers at 6.110 ns, clk_core's at 6.183 ns (slow)
    post_cts_top: 36 buffers ahead of the clk_conv tree, its registers at 6.132 ns, clk_core's at 6.183 ns (slow)

The ECO round splits the shift-mode fanout of 11 behind the reset bypass
(``_1007_``). Shift hold then read -4.87 ns at 440 endpoints. Its cause was
the top's constraints, not the clocks: their port delays counted from the
clock's edge at the pad, so a least input delay of zero asked every
``scan_en`` path for the whole tree latency (5.5 ns at the slow corner).
The span's constraints already count from the registers' mean arrival
(``at_mean_arrival``), as sign-off's port budgets do; the top's now do too.
On run 32's layout that left 38 shift paths between the top's domains,
down to -0.67 ns, which the flow never saw because it times func alone. A
last hold round with the shift constraints (``flow/scripts/eco_top.sh``)
repaired them.

The table gives sign-off's figures (``signoff run signoff/h2r_top.toml
--only slack,clocks,electrical``) on each layout.

======================== ============ ============= ============= =============
Item                     Run 30       Run 31        Run 32        Run 32, shift
                                                                  hold round
======================== ============ ============= ============= =============
Hold, func and bist      -3.60 ns     met           met           met
Hold, shift              -3.01 ns     -4.25 ns      -0.67 ns [1]  +0.064 ns
Clock pin slew (typ)     868 ps       530 ps        354 ps        355 ps
Port skew, shift         4.6 ns       2.89 ns       1.524 ns      1.525 ns
Electrical               3 items      fanout 11     pass          pass
Setup                    +0.81 ns     +0.68 ns      +0.47 ns      +0.47 ns
======================== ============ ============= ============= =============

[1] With the constraints counted from the mean arrival.

The 355 ps pin is a converter register behind a leaf that the ECO round
split twice: the leaf reaches both the die's centre and the ADC pads, and
the new buffers left long wires on both sides.

Run 34: port budgets from the mean arrival, taken back
=======================================================

Run 34 was built on run 33's span views with the top's port delays counted
from the registers' mean clock arrival. Sign-off's sdc check failed it in
every mode: at the pads the specification's budgets count from the clock's
pin edge, and the least input delay then read 5.6 ns::

    fail input_delay/shift: adc_a_data[0], ... [5.639, 15.64] ns against the
      pin edge at slow_1p08V_125C (min at most 0, max at least 10)

The constraints went back to the pin edge. The hold that the scan enable
needs is then real: every one of its paths must take longer than the tree
it reaches. Run 34 also showed 24 clock pins over 150 ps (up to 491 ps),
all registers in the AFE strips beside the spans, whose leaf buffers the
tree builder had left near the die's centre, and its sign-off run was
stopped.

Run 35
======

Run 35 moves every buffer of the top's trees to the centre of the pins it
drives, leaves first, before the delay chains are grown. The shift hold
round first puts delay cells between the ``scan_en`` pad and its buffer
tree, one at a time while the worst hold slack improves, then repairs the
rest::

    eco: routed (hold): setup 6.796 ns (TNS 0.00), hold -5.164 ns, slew 17, capacitance 17
    eco: 10 delay cells behind the scan_en pad, worst hold -0.835 ns
    eco: repaired, before routing: setup 6.796 ns (TNS 0.00), hold 0.085 ns, slew 17, capacitance 17

The ECO round now puts only a leaf's loads that lie over 200 um from its
driver behind a new buffer. The tap was 29 of 34, with the DAC registers
allowed 0.3 ns after clk_core's mean. Sign-off's timing on run 35
(``--only slack,clocks,electrical,sdc``) passes setup (+0.378 ns), hold
(+0.084 ns), port skew, the electrical and the sdc checks in every mode
and corner. Two converter registers (``u_adc_a.frame_in_q``,
``u_adc_a.active_q``) keep 460 ps of clock slew: their leaf also reaches
four reset synchronizers 1.4 mm away near the die's centre, its buffer
sits between the two groups, and all six loads lie over 200 um from it, so
the split put them behind one buffer at the same place. Splitting such a
leaf by clusters of its loads is the next step and was not tried.

Sign-off of run 35 (``signoff run signoff/h2r_top.toml``, the filled GDS)
ends OPEN: every miss is a pending row. It passes LVS (24 of 24),
antennas, equivalence, crossings, IR drop and gate simulation (24 of 24).
Its DRC (6,196 s) passes 3 of 5 items and fails the density rules of the
fill record: ``GFil.g`` and six ``AFil.g2`` windows. Inside the spans, which
it leaves to the span's own run, the kit's extra rules also marked 1,040
``M2.d`` and 131 ``M3.d`` minimum areas (pieces of about 0.14 um2 against
0.144) and three ``M2.b`` notches of 5 to 10 nm; the span's own run leaves
the extra rules out above 10,000 cells, and its main deck did not report
the notches. The kit's 767 ``Pad.fR`` markers are noted and not counted.
