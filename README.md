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

![The routed chip, run 58: both spans (SRAMs in yellow) on the square die, the centre channel, the AFE strips and the pad ring](runs/h2r_top_routed.png)

## Status

The RTL of this commit carries the mends of eight faults seen at the chip
pins, each with a directed test in the testbench (H2R Top-Level Testbench,
sections 2.11, 2.12 and 2.14): the transmit history across idle, across a
disabled span's stopped clock and across BIST mode without a run, BIST_EN
across a reset, the elastic store after a disable and after a stop, the
rate converter during an ADC receiver hold and after a dropped sample,
timing recovery's holdover during a hold, and the DFE training gate. Every
testbench run passes on it. The runs that carry the history_gap and
echo_lms tests fail on the RTL of commit 05c5ca6, before the history mend,
and every run that carries an older mend's test fails on the RTL of commit
39164bc.

**Release 1.1** is this RTL, built by **run 59** (record in
`runs/59_release.rst`): `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of commit b7c2c86 with an empty build folder. It built both
levels from synthesis on the square die of the specification (2,875 by
2,875 um, sections 7.1 and 7.2), gave **SIGNOFF PASS** with `--release`
on both, and every own check passed. The commits after b7c2c86 change
documents, run records, pictures, `signoff/pending` and the run numbers
that `make handoff` writes into its manifest, and the testbench, so this
commit's RTL and flow inputs are those of run 59. The testbench has since
gained the rails test (H2R Top-Level Testbench, section 2.6), chained
after reset_span in both levels' lists. It drives FFE taps onto both
rails and the timing loop's offset onto both limits, and fails on copies
of the RTL with the offset's low clamp removed or the FFE's low tap rail
one unit high. It passed on the RTL in `make function-top` and `make
function-span`; sign-off's gate simulation of it on run 59's netlists has
not been run.

The span gives SIGNOFF PASS with 28 checks: setup +0.257 ns, hold +0.096
ns, static IR 0.029%, DRC and LVS clean, mutants 86.7% and 70.0% of the
control draw. The top gives SIGNOFF PASS with 30 checks: setup +0.368 ns,
hold +0.0106 ns, static IR 0.752%, DRC with the density rules and LVS (24
items) clean, mutants 90% and 90%. Flat timing of both levels meets setup
by 0.207 ns and hold by 0.023 ns, and the strict copy of the kit's
antenna deck marks nothing on the chip's GDS. `signoff/pending` is empty.

Run 59 repeats runs 57 and 58, which reached this layout, figure for
figure: the final netlists of both levels and the span's GDS have their
MD5, and the top's final database writes the same DEF as run 58's. Run 57
(`runs/57_span_antenna_join.rst`) added the span's antenna join stage and
the top's hold patch stage, for a hold miss of 7 ps at the top's
sign-off. Run 58 (`runs/58_top_hold_patch.rst`) gave that stage a second
pin, a scan link inside the top where run 57's flat timing missed hold by
0.2 ps. The record item compares with `runs/signoff.csv` as committed:
the span's rows are still run 55's, within 2% of run 59's, and the top's
are run 56's but for its endpoint counts, renewed from run 57 (commit
377e7e7).

Release 1.0's levels, run 48's span and run 49's top, give SIGNOFF PASS
(span 28 checks, top 30) on the die of 2,686 by 3,078 um, with the RTL of
commit 39164bc; their runs and the changes that led to them are recorded
in `runs/` (runs 44 to 50).

**Release 1.0** is commit 492d25d. Its release run, run 50, is `make
signoff` from a clean clone with an empty build folder (record in
`runs/50_release.rst`): it built both levels from synthesis, gave SIGNOFF
PASS on both (span 28 checks, top 30) and passed every own check, and
each figure that `make signoff` measures came out equal to the one
recorded from runs 48 and 49 (the table of that record). Its netlists and parasitics are
those of runs 48 and 49 (same MD5, and SPEF equal but for its date). The
run began with commit 668998c, was stopped once by the end of a working
session after the span's antenna stage, and was started again in the same
folder at commit f9f0045, whose changes touch no flow-stage input. The
commits from f9f0045 to 492d25d change documents and run records only.
`signoff run --release` gives SIGNOFF PASS on the top of run 49 (31
checks, with its record item) and gave it on the span of run 48 (29
checks); run 50's levels are the same.

**RTL freeze** is declared at commit 31fb2a0. Two sets of RTL changes were
made since: for the setup miss of run 33, the precoder's multiplier
registers its first stage in carry-save form and adds in its second stage
(Echo Canceller Sweep and Arithmetic, section 3.4.1.7), with the same
product and latency; and the eight mends above, each with its directed
test. Changes for the one-span power were tried on a copy of the RTL
(power document) and are not in it.

The table gives the specification's targets against what was measured,
with the run that measured each figure. Run 59 is the release run of
this RTL, `make signoff` from a clean clone of commit b7c2c86. The rows of
`make long-data` and of the kit's whole DRC deck come from runs that
`make signoff` does not make. The rows of `test=workload` come from the
current testbench, whose workload run measures in the far ends' training,
where every FFE and DFE tap adapts on every symbol (H2R Top-Level
Testbench, section 2.10).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die area (goal) | <= 8.27e6 um2 | 8,265,625 um2 (2,875 x 2,875 um) | run 59 |
| Die shape | square | square: 2,875 x 2,875 um | run 59 |
| Flat core utilization, routed | 52% to 53% | 52.7% | `make own-utilization`, run 59 |
| Span, sign-off setup, every mode and corner, 5% OCV | >= 0 | +0.257 ns with 129 antenna diodes (65 of the antenna stage, 64 of the join stage) | run 59 |
| Span, sign-off hold / recovery | >= 0 | +0.096 ns / pass | run 59 |
| Span, DRC (kit deck) / LVS | clean | pass / pass | run 59 |
| Span, kit's whole deck with the extra rules | clean | extra rules 0 errors (5,321 s); the main deck's metal density rules mark the span GDS alone 43 times (M1.j to M5.j, TM2.c, M2Fil.h to M5Fil.h), since the span's metal is filled by the top, whose DRC passes the density rules | `run_drc.py` on run 57's span GDS |
| Span, antenna ratio / clock pin slew at typical | <= 200 / <= 150 ps | pass / pass | run 59 |
| Span, slew / capacitance / fanout | Liberty and SDC limits | pass | run 59 |
| Span, port skew at port registers | <= 0.5 ns | pass | run 59 |
| Span, global route overflow / router violations | 0 / 0 | 0 / 0 | run 59 |
| Span, gate simulation from random starts | every run | 14 of 14 | run 59 |
| Span, static IR drop | within the span's 0.6% share | 0.029% | run 59 |
| Top, sign-off setup / hold, every mode and corner | >= 0 | +0.368 ns / +0.0106 ns, after the hold patch of two pins (before it: -0.007 ns at one endpoint, run 57) | run 59 |
| Top, clock pin slew at typical / port skew | <= 150 ps / window | pass / pass | run 59 |
| Top, slew / capacitance | Liberty limits, board loads at the pads | pass | run 59 |
| Top, routing top layer / router violations | Metal5 / 0 | pass / 0 | run 59 |
| Top, LVS / antennas | clean | pass (24 items) / pass | run 59 |
| Chip GDS, strict antenna deck | <= 200 | pass: no marker (3,582 s) | `make own-antenna`, run 59 |
| Top, DRC (kit deck) | clean | pass, density rules included (3 of 3 items) | run 59 |
| Top, gate simulation from random starts | every run | 24 of 24 | run 59 |
| Testbench runs on RTL | 12 of 12 | 12 of 12 | run 59 |
| Testbench time | 40 s | missed: 122 s on a loaded machine (run 59: the chip's twelve runs, six of them with chained tests); 121 s with the rails test chained after reset_span | sign-off's bench, run 59; `make function-top` on the testbench with the rails test |
| Coverage, lines / branches (chip; span) | 90% / 90% | 98.0% / 98.2%; 97.9% / 97.6% | run 59 |
| Mutants, all / control (chip draw) | 85% / 70% | 90% / 90% | run 59 |
| Mutants, all / control (span draw) | 85% / 70% | 86.7% / 70.0% | run 59 |
| Echo-cancelled sample interval, full load | <= 112 cycles | 112.0: one sample per 112-cycle slot of the local clock; the least-squares fit over the window gives 112.045 in both spans, within the fit's tolerance of about 0.15 cycles | `test=workload`, local symbols 2,277 to 2,907 in the far ends' training |
| Decision interval, full load | <= 224.5 cycles | 224.1 (224.005 span A, 224.091 span B) | `test=workload`, local symbols 2,277 to 2,907 in the far ends' training |
| Latency, store centered, from the far-end symbol's cursor at the ADC pins to the first nibble of the first word carrying its triplet at the other span's DAC pins | <= 40 symbols | 30.98 | `test=data` |
| Same, on the final netlists of both levels (functional gate-level simulation), both directions | <= 40 symbols | 30.98 A to B, 30.56 B to A | `make own-netlist-runs`, run 59 |
| BIST of all ten SRAMs over the register ring, final netlists of both levels | pass | pass, 112 checks | `make own-netlist-runs`, run 59 |
| Long data run, both directions and ppm signs: payload, model replay, slicer error | no error, exact, <= 600 rms | 0 errors in 10,666 to 15,670 triplets, exact, 436 to 485 rms | `make long-data` (outside CI), on the RTL of commit 8d44bb5, whose logic this commit's RTL keeps |
| Idle power ratio, standard cells | <= 15% | 5.6% (3.615 mW against 64.434 mW) | `make own-power-ratio`, run 59 |
| One-span power ratio, core (standard cells and SRAMs) | <= 45% | 42.8% (38.843 mW against 90.659 mW; standard cells alone 50.4%) | `make own-power-ratio`, run 59 |
| Static IR drop, 1.25 times full load | <= 2% (shares at full load: span 0.6%, top 1.0%) | 0.78% at sign-off's workload power (87.836 mW): span 0.029%, top 0.752% (9.03 mV); scaled linearly to 1.25 times full load (90.659 mW of core, own power check) 1.01% | sign-off `ir`, run 59 |
| Scan chains shift and capture, scan_en settling | every chain, 38.148 ns | pass: the span's chain (5,496 flops) and the chip's two (5,727 and 5,662); assertion held | `make own-scan`, run 59 |
| Flops behind clock gates | >= 90% | 98.7% | `make own-clock-gates`, run 59 |
| Reset X check (Icarus, four-state) | no X, no assertion message | pass | `make own-reset-xcheck`, run 59 |
| Flat timing, both levels in one STA | met | setup +0.207 ns, hold +0.023 ns; across the edges setup +0.207 ns and hold +0.183 ns (run 57, before the second hold patch: hold -0.0002 ns on one scan link inside the top) | `make own-flat-timing`, run 59 |
| Output pads at the board's 5 pF, slow corner | for the integration notes | transition up to 1.829 ns, delay up to 4.201 ns (`ring_out_data`) | `make own-pad-load`, run 59 |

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
delay at the board's 5 pF for the integration notes, as the last step of
`make signoff`. Each own check has a bad input in `tests/cases/`
that it must fail (`own-scan-bad`, `own-checks-bad`,
`own-power-timing-bad`, `own-antenna-bad`, `own-netlist-runs-bad`). The top's antenna join stage
reads the router's ratios as a check of its own (`make check-antenna-join
JOIN_ODB=...`), which failed on run 48's antenna stage database and passes
on run 49's final one. The span's antenna join stage does the same for the
loads of the span's input ports and for SRAM inputs above their share
(`make check-span-antenna-join SPAN_JOIN_ODB=...`), which fails on run
56's final span database (63 gates without a joined diode). Open items are rows of `signoff/pending`; rows
without a colon are the own checks'. At this commit it is empty.

From an empty build folder, run 59's span took 3 h 19 min to its views
with eight threads (the ECO's three rounds 78 minutes, the antenna stage
23, the antenna join stage 22), and the span's sign-off 39 minutes beside
the top's flow; the top took 58 minutes from the span's views to its
filled GDS, and its sign-off (44 minutes) and the checks on the top ran
side by side after it. `make signoff` took 5 h 17 min in all
(`runs/59_release.rst`, section 2). Release 1.0's run 50
took 8 h 48 min in all on a more loaded machine (`runs/50_release.rst`,
section 2). Each flow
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
