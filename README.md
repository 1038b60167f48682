# H2R regenerator

The H2R is a dual-span HDSL2 regenerator DSP in IHP SG13G2. It receives a
T1 payload (1.552 Mb/s, TC-PAM16 at 517.32 kbaud) from the analog front end
of one span, decodes it and retransmits it on the other span, in both
directions, on one 115.88 MHz core clock. Each span has a cubic Farrow rate
converter, a two-lane polyphase echo canceller of 192 taps per phase, timing
recovery, a 32-tap FFE, a 96-tap DFE with modulo slicer, a 16-state Viterbi
decoder, an elastic store toward the other span, and a trellis encoder with
a Tomlinson-Harashima precoder. The chip has 55 pads and ten two-port SRAMs;
the span partition `h2r_span` is hardened once and placed twice in the top
`h2r_top`.

![The routed chip, run 49: both spans (SRAMs in yellow), the centre channel, the AFE strips and the pad ring](runs/h2r_top_routed.png)

## Status

The RTL of this commit carries the mends of seven faults seen at the chip
pins, each with a directed test in the testbench (H2R Top-Level Testbench,
sections 2.11 and 2.12): the transmit history across idle and BIST,
BIST_EN across a reset, the elastic store after a disable and after a
stop, the rate converter during an ADC receiver hold and after a dropped
sample, timing recovery's holdover during a hold, and the DFE training
gate. Every testbench run passes on it, and every run that carries a new
test fails on the RTL of commit 39164bc. **This RTL is not laid out yet.**
Run 54 built it on the square die (`runs/54_rtl_mends.rst`): its span
reached global route without overflow at -0.615 ns, after a change to the
plan's channel labels, and routed without violation at -2.269 ns, but its
first ECO round read -2.997 ns, with a gate of lane 1's multiplier whose
net took a detour of about 1 mm, and the run was stopped as not
converging. Every figure below that comes from a layout is therefore
of the RTL of commit 39164bc, release 1.0's RTL, and the testbench rows are
of the current RTL.

**The square die.** Release 1.0's die, 2,686 by 3,078 um, is of the area
goal but not square (requirements, item 7), and `signoff/pending` lists it
(row `die_shape`). The square outline, 2,875 by 2,875 um with a span
column of 1,007.04 by 2,154.60 um (`flow/floorplan/outline.py`,
specification sections 7.1 and 7.2), was built by run 52 and again by run
53, `make signoff` from a clean clone of commit 39164bc on a new machine
(`runs/53_square_die_rebuild.rst`). Run 53's span stages repeat run 52
figure for figure, and the span gives **SIGNOFF PASS** with 28 checks
(setup +0.231 ns, hold +0.010 ns, IR 0.064%, record included). The top
fails four checks of sign-off on the square die and passes 26 (setup
+0.459 ns, hold +0.028 ns): DRC, on global GatPoly density (14.88%
against 15%) and on Activ in the 800 um window over the centre channel and
both spans' empty strips beside their SRAMs (24.58% against 25%), which
the span's own front-end fill now covers (measured outside the flow);
electrical, on one `rst_n` net whose `sg13g2_buf_2` in the centre channel
drives two registers 1 mm away in span B's AFE strip (2.953 ns of slew
against 2.507 ns, 671.9 fF against 600 fF); clocks, on the port skew of
`u_dac_a.dac_frame` in shift mode (1.547 ns against 1.5 ns); and record,
whose top figures are still release 1.0's. Every own check passes on run
53: flat timing, the strict antenna deck (no marker), scan, power ratios
(one span 43.4%), netlist runs, clock gates, utilization (52.3%) and the
reset X check. Three changes to the top's stages followed: the ECO makes a buffer over
either limit an `sg13g2_buf_16` in place, the antenna join opens a site
beside a load where the channel has none, and the delay buffer ahead of
both DAC feeds is an `sg13g2_buf_16`. On a copy of run 53's top with them,
slack, electrical and clocks pass (setup +0.492 ns, hold +0.083 ns, port
skew 1.422 ns), and so do LVS, antenna, routing, grid and placement; its
DRC and the remaining checks were not run (run 53's record, section 4). The review of the outline before routing is
section 1.5 of `doc/design_review.rst`.

Release 1.0's levels, run 48's span and run 49's top (run 48's top with an
antenna diode joined to each gate on a span output below the span's
metal, commit 668998c, `runs/49_antenna_join.rst`), give **SIGNOFF PASS**:
the span with 28 checks (setup +0.127 ns, hold +0.098 ns) and the top
with 30 (setup +0.610 ns, hold +0.085 ns). Every own check passes on run
49, the strict copy of the kit's antenna deck included. The one-span
power ratio is 43.3% of full load's core power, standard cells and SRAMs,
as the specification defines it (section 3.2, Modes); counted in standard
cells alone it is 51.3%.

**Release 1.0** is commit 492d25d. Its release run, run 50, is `make
signoff` from a clean clone with an empty build folder (record in
`runs/50_release.rst`): it built both levels from synthesis, gave SIGNOFF
PASS on both (span 28 checks, top 30) and passed every own check, and
each figure of the table below that `make signoff` measures came out equal
to the one recorded from runs 48 and 49. Its netlists and parasitics are
those of runs 48 and 49 (same MD5, and SPEF equal but for its date). The
run began with commit 668998c, was stopped once by the end of a working
session after the span's antenna stage, and was started again in the same
folder at commit f9f0045, whose changes touch no flow-stage input. The
commits from f9f0045 to 492d25d change documents and run records only.
`signoff run --release` gives SIGNOFF PASS on the top of run 49 (31
checks, with its record item) and gave it on the span of run 48 (29
checks); run 50's levels are the same.

Run 48 builds the whole chip from synthesis with commit 7e836c2 on a new
machine, and its span stages reproduce runs 44 and 46 figure for figure
(global route -0.573 ns, the ECO's rounds +0.169 and +0.227 ns). That
commit adds an antenna stage after the ECO at both levels. It reads the
router's cumulative ratio at every pin and puts a diode beside each pin
above 60% of the limit at SRAM and span inputs and above 90% at standard
cells, because the strict copy of the kit's deck read up to 1.46 times the
router's ratio at SRAM inputs on run 46. The span's 67 diodes and one more
ECO round leave setup at +0.127 ns and hold at +0.074 ns in the ECO's own
extraction (record in `runs/47_antenna_margin.rst`).

Run 46 was run 44's routed span (span stages to detailed route from commit
380d7e2, which the stages of this commit reproduce unchanged) through the
ECO of commit fcfb073, and the top built from synthesis on its views with
commit fcfb073's flow. The outline is that of RTL freeze: a die of 2,686
by 3,078 um (8,267,508 um2, within the specification's goal of 8.27e6)
derived in section 7.2 of the specification, with the span column of
882.72 by 2,324.70 um.

The span's ECO now delays the clock pin of a capture register whose
input misses setup, one `sg13g2_buf_1` at a time, bounded by the
register's own launched slack, its input hold and four stages a round
(useful skew, 135 stages in all). Run 45's last miss had its capture
clock 0.23 ns earlier than its launch clock with 7.4 ns of slack behind
the capture register, and every ECO round that rebuilt the data path had
routed 0.4 to 0.6 ns worse than its estimate; the skew rounds routed
within 0.03 ns of theirs. Span setup went from -0.257 ns (run 45) to
+0.227 ns, hold is +0.014 ns (`runs/46_span_useful_skew.rst`).

The top's ECO puts delay cells behind each converter, ring and scan input
pad, judged port by port, which closed its fast-corner hold where run
45's top had stopped, and repairs hold into the spans with 0.13 ns more
clock uncertainty at their clock pins. Flat timing's worst hold across a
span's edge went from -0.041 ns at span B's ADC input (run 44) to +0.195
ns at span A's (run 46) and +0.189 ns (runs 48 and 49). The chip's
hand-off views of run 49 (the span's from run 48) were built and checked
(`make handoff`, 21 views), and `make pinout` and `make ir-picture` read
its final database and its sign-off (`doc/pinout.rst`,
`runs/h2r_top_ir_drop.png`).

**RTL freeze** is declared at commit 31fb2a0. One RTL change was made since,
for the setup miss of run 33: the precoder's multiplier registers its first
stage in carry-save form and adds in its second stage (Echo Canceller Sweep
and Arithmetic, section 3.4.1.7), with the same product and latency. Changes
for the one-span power were tried on a copy of the RTL (power document) and
are not in it.

The table gives the specification's targets against what was measured,
with the run that measured each figure. Run 48 was built from commit
7e836c2, and run 49 is its top through commit 668998c's antenna join
stage; the testbenches are those of commit 420929e. Run 50, the release
run, measured again every figure below that `make signoff` measures, and
each is equal (the rows of `test=data` through sign-off's bench figures);
the rows of `make long-data`, the testbench time and the kit's deck with
the extra rules come from runs that `make signoff` does not make. The rows
of `test=workload` come from the current testbench, whose workload run
measures in the far ends' training, where every FFE and DFE tap adapts on
every symbol (H2R Top-Level Testbench, section 2.10).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die area (goal) | <= 8.27e6 um2 | 8,267,508 um2 (2,686 x 3,078 um) | run 49 |
| Die shape | square | not square: 2,686 x 3,078 um (pending row `die_shape`) | run 49 |
| Flat core utilization, routed | 52% to 53% | 52.3% | `make own-utilization`, run 49 |
| Span, sign-off setup, every mode and corner, 5% OCV | >= 0 | +0.127 ns with 67 antenna diodes (run 46: +0.227 ns) | run 48 |
| Span, sign-off hold / recovery | >= 0 | +0.098 ns / pass (run 46: +0.014 ns) | run 48 |
| Span, DRC (kit deck) / LVS | clean | pass / pass | run 48 |
| Span, kit's whole deck with the extra rules | clean | clean | runs 33 and 38 (4,948 s on run 38's GDS) |
| Span, antenna ratio / clock pin slew at typical | <= 200 / <= 150 ps | pass / pass | run 48 |
| Span, slew / capacitance / fanout | Liberty and SDC limits | pass | run 48 |
| Span, port skew at port registers | <= 0.5 ns | pass | run 48 |
| Span, global route overflow / router violations | 0 / 0 | 0 / 0 | run 48 |
| Span, gate simulation from random starts | every run | 14 of 14 | run 48 |
| Top, sign-off setup / hold, every mode and corner | >= 0 | +0.610 ns / +0.085 ns (run 48: +0.611 / +0.085 ns) | run 49 |
| Top, clock pin slew at typical / port skew | <= 150 ps / window | pass / pass | run 49 |
| Top, slew / capacitance | Liberty limits, board loads at the pads | pass | run 49 |
| Top, routing top layer / router violations | Metal5 / 0 | pass / 0 | run 49 |
| Top, LVS / antennas | clean | pass (24 items) / pass | run 49 |
| Chip GDS, strict antenna deck | <= 200 | no marker (run 48: 1 net, the top hold buffer `hold525` on `span_b_rdata[6]` at 240.0; run 46: 21 nets) | `make own-antenna`, run 49 (5,868 s) |
| Top, DRC (kit deck) | clean | pass, density rules included | run 49 |
| Top, gate simulation from random starts | every run | 24 of 24 | run 49 |
| Testbench runs on RTL | 12 of 12 | 12 of 12 | run 49 |
| Testbench time | 40 s | missed: 102 s (the chip's twelve runs, seven of them with chained tests), 50 s (the span's seven) | `signoff run --only lock,design,bench`, the current testbench |
| Coverage, lines / branches (chip; span) | 90% / 90% | pass (97.9% / 97.9%); pass | runs 49; 48 |
| Mutants, all / control (chip draw) | 85% / 70% | 90% / 90% | `signoff run --only mutants` (two jobs), the current testbench |
| Mutants, all / control (span draw) | 85% / 70% | 86.7% / 75% | run 48 |
| Echo-cancelled sample interval, full load | <= 112 cycles | 112.0, rounded to 0.1 (112.045 in both spans, the rate of the case's ADC samples) | `test=workload`, local symbols 2,277 to 2,907 in the far ends' training |
| Decision interval, full load | <= 224.5 cycles | 224.1 (224.005 span A, 224.091 span B) | `test=workload`, local symbols 2,277 to 2,907 in the far ends' training |
| Latency, store centered, from the far-end symbol's cursor at the ADC pins to the first nibble of the first word carrying its triplet at the other span's DAC pins | <= 40 symbols | 30.98 | `test=data` |
| Same, on the final netlists of both levels (functional gate-level simulation), both directions | <= 40 symbols | 30.98 A to B, 30.56 B to A | `make own-netlist-runs`, run 49 |
| BIST of all ten SRAMs over the register ring, final netlists of both levels | pass | pass, 112 checks | `make own-netlist-runs`, run 49 |
| Long data run, both directions and ppm signs: payload, model replay, slicer error | no error, exact, <= 600 rms | 0 errors in 10,667 to 15,670 triplets, exact, 438 to 478 rms | `make long-data` (outside CI) |
| Idle power ratio, standard cells | <= 15% | 6.0% (3.781 mW against 62.663 mW) | `make own-power-ratio`, run 49 |
| One-span power ratio, core (standard cells and SRAMs) | <= 45% | 43.3% (38.497 mW against 88.885 mW; standard cells alone 51.3%) | `make own-power-ratio`, run 49 |
| Static IR drop, 1.25 times full load | <= 2% (shares at full load: span 0.6%, top 1.0%) | 0.82% at sign-off's workload power (82.388 mW): span 0.034%, top 0.784%, worst rail VSS; scaled linearly to 1.25 times full load (88.885 mW of core, own power check) 1.10% | sign-off `ir`, span run 48 and top run 49 |
| Scan chains shift and capture, scan_en settling | every chain, 38.148 ns | pass, 3 chains; assertion held | `make own-scan`, run 49 |
| Flops behind clock gates | >= 90% | 98.6% | `make own-clock-gates`, run 49 |
| Reset X check (Icarus, four-state) | no X, no assertion message | pass (the testbench of run 49 gave 28 assertion messages, section 4.2 of `doc/own_checks.rst`) | `make own-reset-xcheck`, run 51 |
| Flat timing, both levels in one STA | met | setup +0.128 ns and hold +0.086 ns; across the edges setup +0.481 ns and hold +0.189 ns | `make own-flat-timing`, run 49 |

## Sign-off and the project's own checks

`signoff` is the project's sign-off; only its SIGNOFF PASS signs a level
off. `make signoff` builds both levels from the committed files to GDS and
the span's views, runs `signoff run` on `signoff/h2r_span.toml` and
`signoff/h2r_top.toml`, and the project's own checks on the final
databases, each step as soon as what it reads exists
(`flow/scripts/signoff_all.sh`, one log a step in `build/signoff-all/`): the scan shift and capture simulation through every chain
(`own-scan`), flat timing of both levels in one STA (`own-flat-timing`),
the idle and one-span power ratios (`own-power-ratio`), the share of flops
behind clock gates, the flat core utilization and the four-state reset
check (`own-checks`), a strict copy of the kit's antenna deck on the
chip's GDS (`own-antenna`), and the bench's data and BIST runs on the final
netlists of both levels (`own-netlist-runs`, on the power check's
simulation). `make own-pad-load` gives each output pad's transition and
delay at the board's 5 pF for the integration notes; it is not yet a step
of `make signoff`. Each own check has a bad input in `tests/cases/`
that it must fail (`own-scan-bad`, `own-checks-bad`,
`own-power-timing-bad`, `own-antenna-bad`, `own-netlist-runs-bad`). The top's antenna join stage
reads the router's ratios as a check of its own (`make check-antenna-join
JOIN_ODB=...`), which failed on run 48's antenna stage database and passes
on run 49's final one. Open items are rows of `signoff/pending`; rows
without a colon are the own checks'.

From an empty build folder, `make signoff` ran 8 h 48 min with eight
threads a flow in run 50 (`runs/50_release.rst`, section 2): the span
about six hours to its views (detailed routing 145 minutes, the ECO 98,
the two antenna stages 91), the top 81 minutes to its filled GDS beside
the span's sign-off (68), and the checks on the top 75 minutes side by
side (the strict antenna copy 75, the top's sign-off 55). Each flow
stage is stamped with the content of its inputs (`flow/scripts/stage.py`),
so a run that stops can be started again in the same checkout and build
folder: the stages whose inputs are unchanged print `inputs unchanged` and
are not run again, while sign-off and the own checks always run.

The top's equivalence holds the spans' `scan_in` pins at 0 in its
functional comparison (`[[inserted]]` in `signoff/h2r_top.toml`): the top's
chains drive them after stitching, and the scan simulation flushes the
chains themselves. No item is open as a fault of the command.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and
Python 3 with numpy and pytest. `.ci/run` installs pytest.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface (ports and registers), pinout, integration notes, unit documents, review table, model datasheet |
| `rtl/lib/` | Wrappers for the SRAMs, clock gates, clock multiplexers and synchronizers |
| `rtl/span/`, `rtl/top/` | RTL of the span partition and of the chip top |
| `tb/` | Self-checking top-level testbench and its test plan |
| `model/` | Bit-accurate Python model of one span, the far end and the channel |
| `tests/cases/` | Far-end vectors generated by the model, and bad inputs for the project's own checks |
| `constraints/` | SDC of each level in the modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks and the floorplan generators |
| `signoff/` | Sign-off configurations, the specification's limits and the open items |
| `runs/` | Run table, run records and the layout pictures |

## Tests

`make ci` is the test command. `.ci/run` runs its steps one by one and
ends with a line that counts the passed and failed steps. The steps are the
model tests, `signoff run --only lock,design,bench` at both levels, the
span flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
the floorplan check, `signoff run --early` at both levels, and the two bad
cases that the project's own checks must fail. The top's function step
runs the bench, coverage and mutants. The chip bench's twelve runs took
63 s, over the 40 s that the sign-off command asks for, because each
trained run needs 3,000 symbols of bring-up before data and the workload
run 2,277 before its full-load window; the span's seven took 50 s.

Other targets: `make vectors` regenerates tests/cases from the reference
model, `make flow-span-place`, `make span-abstract` and `make
flow-top-place` build the levels through placement, `make top-fill` builds
the top to its filled GDS, `make span-paths` reports the worst paths by
unit, and `make routed-pictures` draws both final GDS into `runs/`.

Hand-off: `make handoff` builds the chip GDS, the span's LEF and Liberty,
both levels' netlists, SPEF and SDC into `build/handoff/` with a SHA-256
manifest, from the final databases of the checkout that `HANDOFF_ROOT`
names (integration notes, section 1). `make pinout` writes `doc/pinout.rst`
from the top's final database and checks it against the pin tables, and
`make regmap-check` checks the interface document's register map against
the RTL. Their bad cases are `make check-handoff-bad`, `check-pinout-bad`
and `check-regmap-bad`.

`make long-data` runs outside CI. It builds the chip bench with a probe in
both spans, runs `test=long_data` on the data case (far ends at +50 and
-50 ppm) and on the long case (-50 and +50 ppm), and replays every span
trace through the reference model, which must match bit for bit from the
rate converter to the descrambler. It takes about 1 min 20 s on two
cores. `make long-data-bad` checks that a faulted trace is rejected.
