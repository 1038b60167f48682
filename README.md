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

![The routed chip, run 41: both spans (SRAMs in yellow), the centre channel, the AFE strips and the pad ring](runs/h2r_top_routed.png)

## Status

The design is **not signed off**. Both levels are routed to GDS on the
outline of RTL freeze: a die of 2,686 by 3,078 um (8,267,508 um2, within
the specification's goal of 8.27e6) derived in section 7.2 of the
specification, with the span column of 882.72 by 2,320.92 um. The span of
record is run 38 (its RTL has the carry-save precoder multiplier), the top
of record run 39 with two copies of it, its decap cells, its own density
fill and a seal ring of the die's size. `signoff run --record` ran on each
level; the top's DRC ran as a run of its own beside the rest, and each miss
stands in `signoff/pending` with its figure and cause. The span's whole run
ended SIGNOFF OPEN. The top's run of every check but the DRC ended FAIL,
because the pending rows of its new misses were written while it ran and
its LVS found no finished span run yet; a run of those checks afterwards
(`build/signoff/h2r_top_followup`) found each miss under its row and LVS
passing (24 of 24).

The span passes DRC, LVS, equivalence, crossings, IR drop, power, the grid,
routing, antennas, clocks, coverage and the constraint checks, and misses
setup by 0.202 ns at 19 endpoints of the precoder's accumulator (the 24x6
partial product of run 33 is closed) and the capacitance limit at ten pins
of the slow corner. The top passes hold in every mode and corner, clock
slew at every pin, routing (every signal net at or below Metal5, the bond
pads joined through a Metal2 to Metal5 stub), LVS, equivalence, rtl, IR
drop, the bench, coverage, gate simulation (24 of 24, the data and BIST
runs included) and the die-area goal, and misses
setup by 0.019 ns at one endpoint, the clk_core pad's load and its shift
port skew (both from the DAC dividers' clock on the pad's own net), one
antenna ratio, the mutant bar (80% against 85%) and the levels check.
The project's strict copy of the kit's antenna deck marks 14 nets in the
chip's GDS (worst 306.0, the same net), none of them across the span's
edge, and six in each span end at SRAM pins.
The top's DRC is given in the table below. The outline was reviewed
against the first placement of run 36 (findings O1 to O6 in the review
document, each with its answer).

**Runs 40 to 43** (commits 1031bfd to a0d958b) test the next changes.
Top run 41, on span run 40's views, passes setup (+0.283 ns), hold (+0.052
ns), the shift port skew (1.135 ns), the clk_core pad's load, the antenna
check and the DRC with its density rules, which were run 39's open items;
its only open items are the mutant bar and the levels check
(`runs/41_top_one_corner_hold.rst`). Span run 40, synthesized without
Yosys's generic ABC pass, failed sign-off's proof against the RTL. Span
runs 42 and 43 keep only the precoder accumulator's adder and the echo
lanes' update from that pass, and their netlists pass the proof. Span run
43's whole sign-off misses setup by
0.094 ns at 6 endpoints (run 38: 0.202 ns at 19), one SRAM output pin's
capacitance (79.7 fF against 64; run 38: ten pins over 300 fF) and the
span's port skew (0.532 ns against 0.5, a register behind a clock buffer
that the ECO added), and passes DRC, LVS, rtl, equivalence, gate
simulation, mutants, routing, antennas, crossings, IR drop, the bench and
coverage (`runs/43_span_kept_lane_update.rst`).
No top has been built on run 43 yet, so the top of record stays run 41 on
run 40's views.
The project's flat timing now reads the platform's standard-cell Liberty
and sign-off's SPEF of each corner, as sign-off does; on runs 40 and 41 it
reads sign-off's own slack (setup -0.387 ns inside span run 40, hold met).

**RTL freeze** is declared at commit 31fb2a0. One RTL change was made since,
for the setup miss of run 33: the precoder's multiplier registers its first
stage in carry-save form and adds in its second stage (Echo Canceller Sweep
and Arithmetic, section 3.4.1.7), with the same product and latency. Run 38
and run 39 are built from it (commits e8f27fa and later). Changes for the
one-span power were tried on a copy of the RTL (power document) and are not
in it.

The table gives the specification's targets against what was measured,
with the run that measured each figure. Run 38 was built from commit
d073d76 (its stages up to global route ran from commit dbf193b with the same
inputs) and finished by hand from its second ECO round; run 39 was built
from commit 5a8470c, run 43 from commit a0d958b and runs 40 and 41 from
commit 1031bfd and earlier. Runs 33 and 35 are the previous records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die area (goal) | <= 8.27e6 um2 | 8,267,508 um2 (2,686 x 3,078 um) | run 39 |
| Flat core utilization, routed | 52% to 53% | 52.4% | `make own-utilization`, runs 38 and 39 |
| Span, sign-off setup, slow corner, 5% OCV | >= 0 | -0.094 ns, 6 endpoints (lane step register); run 38: -0.202 ns, 19 endpoints | run 43 |
| Span, sign-off hold / recovery | >= 0 | pass / pass | runs 38 and 43 |
| Span, DRC (kit deck) / LVS | clean | pass / pass | runs 38 and 43 |
| Span, kit's whole deck with the extra rules | clean | clean | runs 33 and 38 (4,948 s on run 38's GDS) |
| Span, antenna ratio / clock pin slew | <= 200 / <= 150 ps | pass / pass | run 38 |
| Span, slew / capacitance / fanout | Liberty and SDC limits | pass / 1 pin, SRAM output A_DOUT[27] at 79.7 fF against 64 fF / pass | run 43 |
| Span, port skew at port registers | <= 0.5 ns | 0.532 ns (u_echo_ctrl.hist_valid); run 38: pass | run 43 |
| Span, global route overflow / router violations | 0 / 0 | 0 / 0 | run 38 |
| Span, gate simulation from random starts | every run | 14 of 14 | runs 38 and 43 |
| Top, sign-off setup / hold, every mode and corner | >= 0 | -0.019 ns at 1 endpoint / pass | run 39 |
| Top, clock pin slew at typical / port skew | <= 150 ps / window | pass / shift 1.851 ns against 1.5 | run 39 |
| Top, slew / capacitance | Liberty limits | clk_core pad p2c 1.466 ns, 552.5 fF at the slow corner | run 39 |
| Top, routing top layer / router violations | Metal5 / 0 | pass / 0 | run 39 |
| Top, LVS / antennas | clean | pass (24 items) / 1 net at ratio 305.6 | run 39 |
| Chip GDS, strict antenna deck | <= 200 | 14 nets, worst 306.0 (the net above), 201.8 at hold1596, 208.7 to 251.1 at SRAM pins in each span; the kit's deck marks none | `make own-antenna`, run 39 (2,025 s) |
| Top, DRC (kit deck) | clean | GatPoly 14.03% (GFil.g, 15%) and one Activ window under 25% (AFil.g2); front, back, wells and extra rule parts 1, 2, 4 and 5 clean (369 recommended Pad.fR markers not counted); parts 0 and 3 were still running when this table was written (the run started at 05:28 UTC, run 35's took 103 min) | run 39 |
| Top, gate simulation from random starts | every run | 24 of 24 | run 39 |
| Testbench runs on RTL | 12 of 12 | 12 of 12 | `signoff run --only bench` |
| Testbench time | 40 s | 49 s (span's 7 runs), 43 to 46 s (chip's 12) | `signoff run --only bench` |
| Coverage, lines / branches (chip; span) | 90% / 90% | pass; pass | runs 38 and 39 |
| Mutants, all / control (chip draw) | 85% / 70% | 80% / 90% | `signoff run --only mutants` |
| Mutants, all / control (span draw) | 85% / 70% | 87% / 75% | run 38 |
| Echo-cancelled sample interval, full load | <= 112 cycles | 112.0 | `test=workload` |
| Decision interval, full load | <= 224.5 cycles | 224.0 | `test=workload` |
| ADC to other span's DAC latency, store centered | <= 40 symbols | 30.98 | `test=data` |
| Long data run, both directions and ppm signs: payload, model replay, slicer error | no error, exact, <= 600 rms | 0 errors in 10,667 to 15,670 triplets, exact, 438 to 478 rms | `make long-data` (outside CI) |
| Idle power ratio | <= 15% | 5.6% | `make own-power-ratio`, runs 38 and 39 |
| One-span power ratio | <= 45% | 51.1% (full load in the data run's training, 63.33 mW) | `make own-power-ratio`, runs 38 and 39 |
| Static IR drop | <= 2% | pass at both levels | sign-off `ir`, runs 38 and 39 |
| Scan chains shift and capture, scan_en settling | every chain, 38.148 ns | pass, 3 chains; assertion held | `make own-scan`, runs 38 and 39 |
| Flops behind clock gates | >= 90% | 98.6% | `make own-clock-gates`, runs 38 and 39 |
| Reset X check (Icarus, four-state) | no X | pass | `make own-reset-xcheck` |
| Flat timing, both levels in one STA | met | setup -0.387 ns inside span run 40 (sign-off's figure there), hold +0.052 ns, every crossing met | `make own-flat-timing`, runs 40 and 41 |

The top's sign-off DRC of run 35 marked 1,040 M2.d, 131 M3.d and three M2.b
markers inside the spans, which it leaves to the span's own run; run 39's
DRC marks none there (its extra rule part 5, which held them, is clean).
They were not in the span's layout either: the kit's whole deck, its extra rules included,
found nothing in run 33's span GDS, and a clip of run 35's filled GDS at one
marker is clean, while sign-off's working copy of the GDS lacks that
place's vias and one wire of the span (run 38 record).

## Sign-off and the project's own checks

`signoff` is the project's sign-off; only its SIGNOFF PASS signs a level
off. `make signoff` builds both levels from the committed files to GDS and
the span's views, runs `signoff run` on `signoff/h2r_span.toml` and
`signoff/h2r_top.toml`, and then the project's own checks on the final
databases: the scan shift and capture simulation through every chain
(`own-scan`), flat timing of both levels in one STA (`own-flat-timing`),
the idle and one-span power ratios (`own-power-ratio`), the share of flops
behind clock gates, the flat core utilization and the four-state reset
check (`own-checks`), and a strict copy of the kit's antenna deck on the
chip's GDS (`own-antenna`). Each own check has a bad input in `tests/cases/`
that it must fail (`own-scan-bad`, `own-checks-bad`,
`own-power-timing-bad`, `own-antenna-bad`). Open items are rows of `signoff/pending`; rows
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
