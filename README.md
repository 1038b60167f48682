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

![The routed chip, run 30: both spans (SRAMs in yellow), the centre channel and the pad ring](runs/h2r_top_routed.png)

## Status

The design is **not signed off**. Both levels are routed to GDS: the span
in run 26 (with its ECO round), the top with two copies of it in run 30.
`signoff run` has run on each level in every mode (`func`, `shift`, `bist`)
at every corner, and each miss stands in `signoff/pending` with its figure
and cause. The span passes DRC, LVS, equivalence, crossings, IR drop, the
grid, routing, coverage and gate simulation, and misses setup by 0.52 ns,
recovery by 0.16 ns, clock slew, slew and capacitance on some nets, the
antenna rule on 9 nets and the mutant bars. The top passes LVS, antennas
and coverage, and misses hold into its DAC clock domains and in shift mode,
DAC clock slew, shift-mode port skew, equivalence at the spans' scan inputs,
the routing top layer at the bond pads and the levels check (the span is
not signed off); its DRC had not finished and its finished parts show
pad-frame and fill-density findings (the top has no fill yet). The runs are recorded in
`runs/` (table in `runs/README.rst`), and `runs/signoff.csv` holds the
figures of the sign-off runs.

**RTL freeze** is declared at commit 31fb2a0: the RTL of run 26 (commit
9020c0f) with the reset-qualified checks of `ring_if` and `adc_rx`, which
change no logic. From here an RTL change needs a reason from a report, a
review or a failing test.

The table gives the specification's targets against what was measured,
with the run and commit that measured each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Span, sign-off setup, slow corner, 5% OCV | >= 0 | -0.520 ns, 15 endpoints | run 26, 31fb2a0 |
| Span, sign-off hold, every mode and corner | >= 0 | +0.016 ns | run 26, 31fb2a0 |
| Span, recovery | >= 0 | -0.163 ns, 8 endpoints | run 26, 31fb2a0 |
| Span, DRC (kit deck) / LVS | clean | pass / pass | run 26, 31fb2a0 |
| Span, antenna ratio | <= 200 | 9 nets over, up to 353 | run 26, 31fb2a0 |
| Span, clock pin slew at typical | <= 150 ps | 260 ps at 23 pins | run 26, 31fb2a0 |
| Span, global route overflow / router violations | 0 / 0 | 0 / 0 | run 26 |
| Span, gate simulation from random starts | every run | 12 of 12 | run 26 |
| Top, gate simulation from random starts | every run | 24 of 24 | run 30 |
| Top, sign-off setup | >= 0 | met in every mode | run 30 |
| Top, sign-off hold | >= 0 | -3.60 ns func (DAC domains), -3.01 ns shift (fast) | run 30 |
| Top, global route overflow / router violations | 0 / 0 | 0 / 0 | run 30 |
| Top, LVS / antennas | clean | pass / pass | run 30 |
| Top, DRC (kit deck) | clean | not finished; 767 pad-frame and 158 fill-density findings in its finished parts | run 30 |
| Testbench runs on RTL | 12 of 12 | 12 of 12 (17 items) | `signoff run --only bench` |
| Testbench time | 40 s | 36 to 44 s | `signoff run --only bench` |
| Coverage, lines / branches (chip; span) | 90% / 90% | pass; pass | `signoff run --only coverage` |
| Mutants, all / control (chip draw) | 85% / 70% | 80% / 90% | `signoff run --only mutants` |
| Mutants, all / control (span draw) | 85% / 70% | 77% / 60% | span sign-off, run 26 |
| Echo-cancelled sample interval, full load | <= 112 cycles | 112.0 | `test=workload` |
| Decision interval, full load | <= 224.5 cycles | 224.0 | `test=workload` |
| ADC to other span's DAC latency, store centered | <= 40 symbols | 30.98 | `test=data` |
| Idle power ratio | <= 15% | 4.5% | `make own-power-ratio`, runs 26 and 30 |
| One-span power ratio | <= 45% | 52.5% | `make own-power-ratio`, runs 26 and 30 |
| Static IR drop | <= 2% | pass at both levels | sign-off `ir`, runs 26 and 30 |
| Scan chains shift and capture | every chain | pass, 3 chains | `make own-scan`, runs 26 and 30 |
| Flops behind clock gates | >= 90% | 98.6% | `make own-clock-gates`, runs 26 and 30 |
| Reset X check (Icarus, four-state) | no X | pass | `make own-reset-xcheck` |
| Flat timing, both levels in one STA | met | setup -0.539 ns, hold -8.37 ns (DAC) | `make own-flat-timing`, runs 26 and 30 |
| Flat core utilization | 52% at RTL freeze | 40.2% | `make own-utilization`, runs 26 and 30 |

At 52% the cells of run 26 and run 30 (2,504,569 um2, SRAMs included)
need a core of 4.82 mm2. With the span column (882.72 x 2336.04 um) and
its margins, that is a core of about 1,994 x 2,416 um and, with the pad
ring of run 30 (340 um a side), a die of about 2,674 x 3,096 um
(die_area_um2 about 8.28e6). The die of run 30 is still 3,177 um square.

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

Where sign-off cannot name what the flow changes, the item stays open with
a reason that starts with 'tool:' and the own check stands in: the top's
equivalence compares the spans' `scan_in` pins, which the top's chains
drive after synthesis, and `[[inserted]]` takes only ports, so the scan
simulation stands in for those pins.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and
Python 3 with numpy and pytest. `.ci/run` installs pytest.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface (ports and registers), unit documents, review table, model datasheet |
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
runs the bench, coverage and mutants. The last CI run on record took 434 s;
the bench's runs take 36 to 44 s together, at or over the 40 s that the
sign-off command asks for, because each trained run needs 3,000 symbols of
bring-up before data.

Other targets: `make vectors` regenerates tests/cases from the reference
model, `make flow-span-place`, `make span-abstract` and `make
flow-top-place` build the levels through placement, and `make span-paths`
reports the worst paths by unit.
