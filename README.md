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

![The routed chip, run 35: both spans (SRAMs in yellow), the centre channel and the pad ring](runs/h2r_top_routed.png)

## Status

The design is **not signed off**. Both levels are routed to GDS: the span
in run 33 (run 26's route with three ECO rounds), the top with two copies
of it in run 35, with its own density fill. `signoff run` has run on each
level in every mode (`func`, `shift`, `bist`) at every corner, and each
miss stands in `signoff/pending` with its figure and cause. The span
passes DRC, LVS, equivalence, crossings, IR drop, the grid, routing,
antennas, clocks, coverage, gate simulation and the mutant bars, and misses
setup by 0.437 ns in the transmitter's 24x6 partial product and the
capacitance limit at one pin. The top passes setup and hold in every mode,
the electrical and constraint checks, equivalence, LVS and antennas, and
misses clock slew at two converter registers, the mutant bar (80% against
85%), the routing top layer at the bond pads and the levels check (the
span is not signed off). The pad ring has since been changed to keep every
signal net at or below Metal5, and run 37, run 35's database with that pad
ring applied, passes the routing check. The top's DRC misses are in the
table below. The top's full run ends SIGNOFF OPEN, every miss being a
pending row. The span's full run ended
FAIL only because four rows went stale while it ran (the checks under them
passed), and a run of those checks afterwards ended OPEN. The runs are recorded in
`runs/` (table in `runs/README.rst`), and `runs/signoff.csv` holds the
figures of the sign-off runs.

**RTL freeze** is declared at commit 31fb2a0: the RTL of run 26 (commit
9020c0f) with the reset-qualified checks of `ring_if` and `adc_rx`, which
change no logic. From here an RTL change needs a reason from a report, a
review or a failing test. One was made since, for the setup miss of run
33: the precoder's multiplier registers its first stage in carry-save form
and adds in its second stage (Echo Canceller Sweep and Arithmetic, section
3.4.1.7), with the same product and latency. Runs 33 and 35 are built from
the RTL before it.

The table gives the specification's targets against what was measured,
with the run that measured each figure. Run 35 is built from commit
a651af9, and run 33's ECO rounds from commit 251a6a9 (the ECO script's
later steps act at the top only).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Span, sign-off setup, slow corner, 5% OCV | >= 0 | -0.437 ns, 13 endpoints | run 33 |
| Span, sign-off hold, every mode and corner | >= 0 | +0.101 ns | run 33 |
| Span, recovery | >= 0 | +0.239 ns | run 33 |
| Span, DRC (kit deck) / LVS | clean | pass / pass | run 33 |
| Span, antenna ratio | <= 200 | pass | run 33 |
| Span, clock pin slew at typical | <= 150 ps | pass | run 33 |
| Span, slew / capacitance / fanout | Liberty and SDC limits | pass / 1 pin at 308.7 fF / pass | run 33 |
| Span, global route overflow / router violations | 0 / 0 | 0 / 0 | run 26 (route of run 33) |
| Span, gate simulation from random starts | every run | 14 of 14 | run 33 |
| Top, gate simulation from random starts | every run | 24 of 24 | run 35 |
| Top, sign-off setup / hold, every mode and corner | >= 0 | +0.378 ns / +0.084 ns | run 35 |
| Top, clock pin slew at typical / port skew | <= 150 ps / window | 460 ps at 2 pins / pass | run 35 |
| Top, global route overflow / router violations | 0 / 0 | 0 / 0 | run 35 |
| Top, LVS / antennas | clean | pass (24 items) / pass | run 35 |
| Top, DRC (kit deck) | clean | 3 of 5 items; GatPoly density 13.6% (15%) and six Activ windows under 25% | run 35 |
| Testbench runs on RTL | 12 of 12 | 12 of 12 | `signoff run --only bench` |
| Testbench time | 40 s | 34 s (span's 7 runs), 43 to 46 s (chip's 12) | `signoff run --only bench` |
| Coverage, lines / branches (chip; span) | 90% / 90% | pass; pass | `signoff run --only coverage` |
| Mutants, all / control (chip draw) | 85% / 70% | 80% / 90% | `signoff run --only mutants` |
| Mutants, all / control (span draw) | 85% / 70% | 87% / 75% | span sign-off, run 33 |
| Echo-cancelled sample interval, full load | <= 112 cycles | 112.0 | `test=workload` |
| Decision interval, full load | <= 224.5 cycles | 224.0 | `test=workload` |
| ADC to other span's DAC latency, store centered | <= 40 symbols | 30.98 | `test=data` |
| Long data run, both directions and ppm signs: payload, model replay, slicer error | no error, exact, <= 600 rms | 0 errors in 10,667 to 15,670 triplets, exact, 438 to 478 rms | `make long-data` (outside CI) |
| Idle power ratio | <= 15% | 4.9% | `make own-power-ratio`, runs 33 and 35 |
| One-span power ratio | <= 45% | 52.7% | `make own-power-ratio`, runs 33 and 35 |
| Static IR drop | <= 2% | pass at both levels | sign-off `ir`, runs 33 and 35 |
| Scan chains shift and capture, scan_en settling | every chain, 38.148 ns | pass, 3 chains; assertion held | `make own-scan`, runs 33 and 35 |
| Flops behind clock gates | >= 90% | 98.6% | `make own-clock-gates`, runs 33 and 35 |
| Reset X check (Icarus, four-state) | no X | pass | `make own-reset-xcheck` |
| Flat timing, both levels in one STA | met | setup -0.496 ns (span), reset recovery into span A -0.107 ns, hold +0.011 ns; every net annotated | `make own-flat-timing`, runs 33 and 36 |
| Flat core utilization | 52% at RTL freeze | 40.5% | `make own-utilization`, runs 33 and 35 |

At 52% the cells of run 26 and run 30 (2,504,569 um2, SRAMs included)
need a core of 4.82 mm2. With the span column (882.72 x 2336.04 um) and
its margins, that is a core of about 1,994 x 2,416 um and, with the pad
ring of run 30 (340 um a side), a die of about 2,674 x 3,096 um
(die_area_um2 about 8.28e6). The die of run 35 is still 3,177 um square,
as the plan's square die and the span column's height ask.

## Sign-off and the project's own checks

`signoff` is the project's sign-off; only its SIGNOFF PASS signs a level
off. `make signoff` builds both levels from the committed files to GDS and
the span's views, runs `signoff run` on `signoff/h2r_span.toml` and
`signoff/h2r_top.toml`, and then the project's own checks on the final
databases: the scan shift and capture simulation through every chain
(`own-scan`), flat timing of both levels in one STA (`own-flat-timing`),
the idle and one-span power ratios (`own-power-ratio`), the share of flops
behind clock gates, the flat core utilization and the four-state reset
check (`own-checks`). Each own check has a bad input in `tests/cases/`
that it must fail (`own-scan-bad`, `own-checks-bad`,
`own-power-timing-bad`). Open items are rows of `signoff/pending`; rows
without a colon are the own checks'.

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
runs the bench, coverage and mutants. The chip bench's twelve runs take
43 to 46 s together, over the 40 s that the sign-off command asks for,
because each trained run needs 3,000 symbols of bring-up before data; the
span's seven take about 34 s.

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
