#!/usr/bin/env python3
# ============================================================================
# run_scan_sim.py : scan shift and capture simulation of the chains
# ============================================================================

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

from scan_model import (AND, MACRO, OR, PHYSICAL, X, Design, Function, ModelError, read_liberty, read_verilog,
                        verilog_ports)

CLOCK_PORTS = ("clk_core", "clk_conv", "clk_ring")
HELD_PORTS = {"scan_mode": 1, "rst_n": 1}
HAND_MODELS = ("sg13g2_slgcp_1", "sg13g2_dllrq_1")
TESTER = {"period_ns": 50.0, "inputs_ns": 10.0, "scan_en_ns": 10.0, "fall_ns": 25.0, "strobe_ns": 45.0}
FUNCTIONAL_SDC = ROOT / "constraints" / "h2r_span" / "func.sdc"


class Failure(Exception):
    pass


def stamp(text, started):
    print(f"scan_sim: {text} ({time.time() - started:.1f} s)", flush=True)


def run(command, log, timeout, what):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} timed out after {timeout} s")
    if done.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-3:]
        raise Failure(f"{what} exited {done.returncode}: {' | '.join(tail)}")


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    refs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    liberty = [refs / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               refs / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    for path in liberty:
        if not path.is_file():
            raise Failure(f"missing kit file {path}")
    return liberty, refs / "sg13g2_sram" / "verilog"


# ----------------------------------------------------------------------------
# Tester timing and the scan_en window
# ----------------------------------------------------------------------------
def read_tester(path):
    timing = dict(TESTER)
    if path:
        if not Path(path).is_file():
            raise Failure(f"missing tester file {path}")
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"(\w+)\s+([0-9.]+)", line)
            if not match or match.group(1) not in TESTER:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            timing[match.group(1)] = float(match.group(2))
    period = timing["period_ns"]
    for key in ("inputs_ns", "scan_en_ns", "fall_ns"):
        if not 0 < timing[key] < timing["strobe_ns"]:
            raise Failure(f"tester {key} {timing[key]} lies outside 0 to the strobe at {timing['strobe_ns']}")
    if not timing["strobe_ns"] < period:
        raise Failure(f"tester strobe {timing['strobe_ns']} lies outside the period of {period}")
    return timing


def scan_en_window(sdc):
    """Time that the functional SDC gives scan_en from the pin to the flops:
    its setup multicycle in core periods less its input delay."""
    if not Path(sdc).is_file():
        raise Failure(f"missing constraints {sdc}")
    text = Path(sdc).read_text()
    period = re.search(r"create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)", text)
    cycles = re.search(r"set_multicycle_path\s+(\d+)\s+-setup\s+-from\s+\[get_ports\s+scan_en\]", text)
    delay = re.search(r"set_input_delay\s+.*-max\s+([0-9.]+)\s+\[get_ports\s+\{[^}]*\bscan_en\b[^}]*\}\]", text)
    for found, what in ((period, "clk_core period"), (cycles, "setup multicycle from scan_en"),
                        (delay, "maximum input delay of scan_en")):
        if not found:
            raise Failure(f"{sdc}: no {what}")
    period, cycles, delay = float(period.group(1)), int(cycles.group(1)), float(delay.group(1))
    return period, cycles, delay, cycles * period - delay


# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------
def write_netlist(database, netlist, out, timeout):
    if not Path(database).is_file():
        raise Failure(f"missing database {database}")
    script = out / f"write_{netlist.stem}.tcl"
    script.write_text(f"read_db {Path(database).resolve()}\nwrite_verilog {netlist}\n")
    openroad = shutil.which("openroad")
    if not openroad:
        raise Failure("openroad not found")
    run([openroad, "-no_splash", "-exit", "-threads", "1", str(script)],
        out / f"write_{netlist.stem}.log", timeout, f"openroad write_verilog of {database}")


def cell_models(liberty, out, timeout):
    models = out / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}"
                      for path in liberty)
    script = f"{reads}; delete {' '.join(HAND_MODELS)}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], out / "cells.log", timeout, "yosys read_liberty")
    return models


def macro_stub(master, ports, constants):
    lines = [f"module {master} ({', '.join(ports)});"]
    for port, (direction, high, low) in ports.items():
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{port};")
    for port, (direction, high, low) in ports.items():
        if direction == "output":
            bits = constants[(master, port)]
            lines.append(f"  assign {port} = {len(bits)}'b{''.join(str(bit) for bit in bits)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def dut_wrapper(module, inputs, outputs):
    """scan_dut with every clock port on the tester clock, the other inputs
    on drive and every output on sense."""
    lines = ["module scan_dut (clock, drive, sense);",
             "  input clock;",
             f"  input [{len(inputs) - 1}:0] drive;",
             f"  output [{len(outputs) - 1}:0] sense;",
             f"  {module.name} dut ("]
    index = {bit: position for position, bit in enumerate(inputs)}
    sense = {bit: position for position, bit in enumerate(outputs)}
    connections = []
    for port in module.ports:
        bits = module.bits(port)
        if module.directions[port] == "input":
            names = ["clock" if bit in CLOCK_PORTS else f"drive[{index[bit]}]" for bit in bits]
        else:
            names = [f"sense[{sense[bit]}]" for bit in bits]
        joined = "{" + ", ".join(names) + "}" if port in module.widths else names[0]
        connections.append(f"    .{port}({joined})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule\n"]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Chain model
# ----------------------------------------------------------------------------
class Tokens:
    """Values that move along the chains, each with a label to name it."""

    def __init__(self):
        self.value = []
        self.label = []

    def new(self, value, label):
        self.value.append(value)
        self.label.append(label)
        return len(self.value) - 1


class Chain:
    def __init__(self, number, scan_in, scan_out, elements, parity, tokens):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.elements = elements
        self.parity = parity
        self.flops = [position for position, element in enumerate(elements) if element["kind"] == "ff"]
        self.latches = [position for position, element in enumerate(elements) if element["kind"] == "latch"]
        self.state = [tokens.new(X, ("init", number, position)) for position in range(len(elements))]
        self.runs = {}
        for edge in ("rise", "fall"):
            runs = []
            for position in self.flops:
                if elements[position]["edge"] != edge:
                    continue
                if runs and runs[-1][1] == position:
                    runs[-1][1] = position + 1
                else:
                    runs.append([position, position + 1])
            self.runs[edge] = runs

    def edge(self, edge, scan_in):
        before = [scan_in] + self.state
        for start, end in self.runs[edge]:
            self.state[start:end] = before[start:end]

    def settle(self, phase, scan_in):
        for position in self.latches:
            if self.elements[position]["phase"] == phase:
                self.state[position] = scan_in if position == 0 else self.state[position - 1]


class Capture:
    """Expected capture of every flop from the Liberty functions."""

    def __init__(self, design, flops_by_edge, macro_values):
        self.design = design
        self.by_edge = flops_by_edge
        self.macro_values = macro_values

    def evaluate(self, state, inputs):
        values = self.design.blank(inputs, self.macro_values)
        for record in self.design.flops:
            if record["q"] is not None:
                values[record["q"]] = state.get(record["index"], X)
        self.design.settle(values)
        return values

    @staticmethod
    def function(record, key, values):
        return record[key].evaluate(*[values[net] if net >= 0 else X for net in record[key + "_nets"]])

    def edge(self, edge, state, inputs):
        clocks = {port: (0 if edge == "rise" else 1) for port in inputs if port in CLOCK_PORTS}
        values = self.evaluate(state, {**inputs, **clocks})
        after = dict(state)
        self.held = 0
        self.clocked = set()
        for record in self.by_edge[edge]:
            enable = 1
            for gate in record["gates"]:
                opened = 0
                for net in self.design.gates[gate]["enable"]:
                    opened = OR[opened][values[net]]
                enable = AND[enable][opened]
            data = self.function(record, "next", values)
            old = state.get(record["index"], X)
            self.held += enable == 0
            if enable == 1:
                self.clocked.add(record["index"])
            after[record["index"]] = data if enable == 1 else old if enable == 0 else (data if data == old else X)

        # Asynchronous clear and preset
        clocks = {port: 1 - level for port, level in clocks.items()}
        for _ in range(3):
            values = self.evaluate(after, {**inputs, **clocks})
            changed = False
            for record in self.design.flops:
                for key, forced in (("clear", 0), ("preset", 1)):
                    if record[key] is None:
                        continue
                    active = self.function(record, key, values)
                    old = after.get(record["index"], X)
                    new = forced if active == 1 else (old if active == 0 or old == forced else X)
                    if new != old:
                        after[record["index"]] = new
                        changed = True
            if not changed:
                break
        return after


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("span", "top"), required=True)
    parser.add_argument("--span-db", help="h2r_span database (4_cts.odb, 6_final.odb)")
    parser.add_argument("--top-db", help="h2r_top database, spans as macros")
    parser.add_argument("--span-netlist", help="h2r_span Verilog netlist instead of --span-db")
    parser.add_argument("--top-netlist", help="h2r_top Verilog netlist instead of --top-db")
    parser.add_argument("--out", help="work folder, build/scan_sim/<level> by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=32, help="capture patterns")
    parser.add_argument("--margin", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=2400, help="limit of each tool run in s")
    parser.add_argument("--tester", help="tester timing that replaces the default cycle, one 'key value' a line")
    parser.add_argument("--sdc", default=str(FUNCTIONAL_SDC), help="functional SDC with the scan_en multicycle")
    args = parser.parse_args()
    out = Path(args.out or ROOT / "build" / "scan_sim" / args.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    builds = []
    try:
        passed = check(args, out, builds)
    except (Failure, ModelError) as error:
        print(f"scan_sim: FAIL {error}")
        passed = False
    except Exception as error:
        print(f"scan_sim: FAIL crashed with {type(error).__name__}: {error}")
        passed = False
    finally:
        for build in builds:
            if build.poll() is None:
                os.killpg(build.pid, signal.SIGKILL)
                build.wait()
    sys.exit(0 if passed else 1)


def check(args, out, builds):
    started = time.time()
    randomness = random.Random(args.seed)
    liberty, sram_models = kit_paths()
    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            raise Failure(f"{tool} not found")
    tester = read_tester(args.tester)
    core_period, multicycle, input_delay, settle = scan_en_window(args.sdc)
    print(f"scan_sim: scan_en must settle {settle:.3f} ns before each rising clock edge "
          f"({multicycle} x {core_period} ns less {input_delay} ns)")

    # Netlists
    netlists = []
    for level in (("span", "top") if args.level == "top" else ("span",)):
        given = getattr(args, f"{level}_netlist")
        database = getattr(args, f"{level}_db")
        if given:
            if not Path(given).is_file():
                raise Failure(f"missing netlist {given}")
            netlists.append(Path(given).resolve())
        elif database:
            netlist = out / f"h2r_{level}.v"
            write_netlist(database, netlist, out, args.timeout)
            netlists.append(netlist)
        elif level == "span" and args.level == "top":
            raise Failure("the top's chains cannot run through the spans without --span-db or --span-netlist")
        else:
            raise Failure(f"give --{level}-db or --{level}-netlist")
    modules = {}
    for netlist in netlists:
        for name, module in read_verilog(netlist).items():
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = module
    top_name = "h2r_top" if args.level == "top" else "h2r_span"
    if top_name not in modules:
        raise Failure(f"no module {top_name} in {', '.join(str(path) for path in netlists)}")
    if args.level == "top" and "h2r_span" not in modules:
        raise Failure("the top's chains cannot run through the spans: no h2r_span netlist")
    stamp(f"read {', '.join(path.name for path in netlists)}", started)

    # Cell models, stubs and testbench build
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    macro_ports = {}
    constants = {}
    stubs = []
    for master in sorted(masters - set(modules)):
        if MACRO.match(master):
            model = sram_models / f"{master}.v"
            if not model.is_file():
                raise Failure(f"missing kit model {model}")
            macro_ports[master] = verilog_ports(model, master)
            for port, (direction, high, low) in macro_ports[master].items():
                if direction == "output":
                    width = abs(high - low) + 1 if high is not None else 1
                    constants[(master, port)] = [randomness.randint(0, 1) for _ in range(width)]
            stubs.append(macro_stub(master, macro_ports[master], constants))
        elif PHYSICAL.match(master):
            pins = sorted({pin for module in modules.values() for used, _, connections in module.instances
                           if used == master for pin in connections})
            body = "".join(f"  input {pin};\n" for pin in pins)
            stubs.append(f"module {master} ({', '.join(pins)});\n{body}endmodule\n")
    top = modules[top_name]
    inputs = [bit for port in top.ports if top.directions[port] == "input"
              for bit in top.bits(port) if bit not in CLOCK_PORTS]
    outputs = [bit for port in top.ports if top.directions[port] == "output" for bit in top.bits(port)]
    if "scan_en" not in inputs:
        raise Failure(f"{top_name} has no input scan_en")
    models = cell_models(liberty, out, args.timeout)
    (out / "stubs.v").write_text("\n".join(stubs))
    (out / "scan_dut.v").write_text(dut_wrapper(top, inputs, outputs))
    sources = [models] + [HERE / f"{name}.v" for name in HAND_MODELS] + [out / "stubs.v"] + netlists
    sources += [out / "scan_dut.v", HERE / "scan_tb.sv"]
    build_dir = out / "obj"
    if build_dir.exists():
        shutil.rmtree(build_dir)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_tb",
               f"-GINPUTS={len(inputs)}", f"-GOUTPUTS={len(outputs)}", f"-GSCAN_EN={inputs.index('scan_en')}",
               f"-GPERIOD={tester['period_ns']}", f"-GINPUTS_AT={tester['inputs_ns']}",
               f"-GSCAN_EN_AT={tester['scan_en_ns']}", f"-GFALL_AT={tester['fall_ns']}",
               f"-GSTROBE_AT={tester['strobe_ns']}", f"-GSCAN_EN_SETTLE={settle:.4f}", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", str(build_dir), "-o", "scan_sim"] + [str(path) for path in sources]
    build_log = open(out / "verilator_build.log", "w")
    build = subprocess.Popen(command, stdout=build_log, stderr=subprocess.STDOUT, start_new_session=True)
    builds.append(build)
    stamp("Verilator build started", started)

    # Design and test constants
    cells = read_liberty(liberty)
    design = Design(modules, top_name, cells, macro_ports)
    design.compile()
    if design.loops:
        raise Failure(f"{len(design.loops)} cells in combinational loops, first {design.loops[0]}")
    for port in ("scan_en", "scan_mode"):
        if port not in design.inputs:
            raise Failure(f"{top_name} has no input {port}")
    held = {}
    for bit in design.inputs:
        base = bit.split("[")[0]
        if base in HELD_PORTS:
            held[bit] = HELD_PORTS[base]
    shift_values = design.blank({bit: X for bit in design.inputs} | held | {"scan_en": 1})
    design.settle(shift_values)

    # Clocks
    clocks = {}
    for record in design.flops:
        port, inverted, gates = design.clock_source(shift_values, record["clock"], CLOCK_PORTS)
        record["gates"] = gates
        record["edge"] = "fall" if inverted ^ record["falling"] else "rise"
        key = (port, record["edge"])
        clocks[key] = clocks.get(key, 0) + 1
    print("scan_sim: flops by clock: " + ", ".join(f"{port} {edge} {count}" for (port, edge), count
                                                  in sorted(clocks.items())))

    # Chains
    tokens = Tokens()
    chains = []
    scan_ins = sorted(bit for bit in design.inputs if bit.split("[")[0] == "scan_in")
    scan_outs = sorted(bit for bit in design.outputs if bit.split("[")[0] == "scan_out")
    if not scan_ins or len(scan_ins) != len(scan_outs):
        raise Failure(f"scan ports do not pair: {scan_ins} and {scan_outs}")
    on_chain = {}
    for number, (scan_in, scan_out) in enumerate(zip(scan_ins, scan_outs)):
        elements, parity = design.trace_chain(shift_values, scan_in, scan_out)
        for element in elements:
            if element["index"] in on_chain:
                raise Failure(f"{element['name']} is on chains {on_chain[element['index']]} and {number}")
            on_chain[element["index"]] = number
            if element["kind"] == "ff":
                element["edge"] = design.flop_of[element["index"]]["edge"]
            else:
                instance = design.instances[element["index"]]
                enable = Function(instance.cell.latch["enable"])
                if len(enable.inputs) != 1:
                    raise Failure(f"{instance.name}: latch enable '{enable.text}' is not one pin")
                active = enable.evaluate(1)
                _, inverted, _ = design.clock_source(shift_values, instance.pins[enable.inputs[0]], CLOCK_PORTS)
                element["phase"] = "high" if active ^ inverted else "low"
        flop_elements = [element for element in elements if element["kind"] == "ff"]
        if not flop_elements:
            raise Failure(f"chain {scan_in} to {scan_out} has no flops")
        if "stage1" in flop_elements[-1]["name"]:
            raise Failure(f"chain {scan_in} to {scan_out} ends on a synchronizer's first stage, "
                          f"{flop_elements[-1]['name']}")
        chains.append(Chain(number, scan_in, scan_out, elements, parity, tokens))
    orphans = [record["name"] for record in design.flops if record["index"] not in on_chain]
    if orphans:
        raise Failure(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    if tester["scan_en_ns"] >= tester["fall_ns"] and any(edge == "fall" for _, edge in clocks):
        raise Failure("scan_en changes after the falling edge, which the capture model does not follow")
    stamp("chains traced", started)

    # Stimulus
    longest = max(len(chain.elements) for chain in chains)
    fill = longest + args.margin
    functional = {bit: randomness.randint(0, 1) for bit in inputs}
    functional.update(held)
    schedule = []
    for cycle in range(fill):
        schedule.append((1, [(0, 0, 1, 1)[(cycle + chain.number) % 4] for chain in chains], "shift"))
    for cycle in range(fill):
        schedule.append((1, [randomness.randint(0, 1) for _ in chains], "shift"))
    for pattern in range(args.patterns):
        for cycle in range(fill):
            schedule.append((1, [randomness.randint(0, 1) for _ in chains], "load"))
        schedule.append((0, [randomness.randint(0, 1) for _ in chains], "capture"))
    for cycle in range(fill):
        schedule.append((1, [randomness.randint(0, 1) for _ in chains], "unload"))

    def drive(cycle):
        scan_en, bits, _ = schedule[cycle]
        values = dict(functional)
        values["scan_en"] = scan_en
        for chain, bit in zip(chains, bits):
            values[chain.scan_in] = bit
        return values

    with open(out / "stimulus.txt", "w") as stream:
        for cycle in range(len(schedule)):
            values = drive(cycle)
            stream.write("".join(str(values[bit]) for bit in reversed(inputs)) + "\n")

    # Expected response
    macro_values = {}
    for instance in design.instances:
        if instance.kind == "macro":
            for pin, net in instance.pins.items():
                base, _, bit = pin.partition("[")
                if (instance.master, base) in constants:
                    direction, high, low = macro_ports[instance.master][base]
                    position = high - int(bit.rstrip("]")) if bit else 0
                    macro_values[net] = constants[(instance.master, base)][position]
    by_edge = {"rise": [], "fall": []}
    for record in design.flops:
        by_edge[record["edge"]].append(record)
    capture = Capture(design, by_edge, macro_values)
    scan_in_tokens = [[tokens.new(bits[chain.number], ("in", chain.number, cycle))
                       for cycle, (_, bits, _) in enumerate(schedule)] for chain in chains]
    expected = [[] for _ in chains]
    captures = 0
    clocked = set()
    changed = set()

    def functional_edge(edge, cycle):
        nonlocal captures
        state = {}
        for chain in chains:
            for position in chain.flops:
                element = chain.elements[position]
                value = tokens.value[chain.state[position]]
                state[element["index"]] = value ^ element["parity"] if value != X else X
        after = capture.edge(edge, state, drive(cycle))
        moved = {index for index, value in after.items() if value != state[index]}
        unknown = sum(1 for value in after.values() if value == X)
        clocked.update(capture.clocked)
        changed.update(moved)
        if by_edge[edge]:
            print(f"scan_sim: capture {captures + 1} on the {edge}: {len(by_edge[edge])} flops on this edge, "
                  f"{capture.held} held by clock gates, {len(moved)} changed, {unknown} unknown")
        for chain in chains:
            for position in chain.flops:
                element = chain.elements[position]
                if element["edge"] == edge or element["index"] in moved:
                    value = after[element["index"]]
                    chain.state[position] = tokens.new(value ^ element["parity"] if value != X else X,
                                                       ("cap", captures, chain.number, position))

    for cycle in range(len(schedule)):
        if cycle > 0:
            if schedule[cycle - 1][0]:
                for chain in chains:
                    chain.edge("rise", scan_in_tokens[chain.number][cycle - 1])
            else:
                functional_edge("rise", cycle - 1)
                captures += 1
            for chain in chains:
                chain.settle("high", scan_in_tokens[chain.number][cycle])
            if schedule[cycle][0]:
                for chain in chains:
                    chain.edge("fall", scan_in_tokens[chain.number][cycle])
            else:
                functional_edge("fall", cycle)
        for chain in chains:
            chain.settle("low", scan_in_tokens[chain.number][cycle])
            expected[chain.number].append(chain.state[-1])
    stamp(f"expected response of {len(schedule)} cycles, {captures} captures", started)
    print(f"scan_sim: over all captures {len(clocked)} of {len(design.flops)} flops were clocked "
          f"and {len(changed)} changed value")

    # Simulation
    try:
        build.wait(timeout=max(1, args.timeout - (time.time() - started)))
    except subprocess.TimeoutExpired:
        raise Failure(f"Verilator build timed out after {args.timeout} s")
    build_log.close()
    build_text = (out / "verilator_build.log").read_text()
    if build.returncode != 0 or "%Error" in build_text:
        first = next((line for line in build_text.splitlines() if "%Error" in line), f"exit {build.returncode}")
        raise Failure(f"Verilator build failed: {first}")
    stamp("Verilator build done", started)
    response_path = out / "response.txt"
    try:
        run([str(build_dir / "scan_sim"), f"+stimulus={out / 'stimulus.txt'}", f"+response={response_path}",
             f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
            out / "simulate.log", args.timeout, "simulation")
    except Failure:
        fired = [line for line in (out / "simulate.log").read_text().splitlines() if "scan_tb: scan_en" in line]
        if fired:
            raise Failure(f"scan_en assertion: {fired[0].split('scan_tb: ')[-1]}")
        raise
    lines = response_path.read_text().splitlines()
    if not lines or lines[-1] != f"cycles {len(schedule)}":
        raise Failure(f"simulation ended after {len(lines) - 2} of {len(schedule)} cycles")

    # Every change of scan_en and every rising edge after the first must have
    # been seen by the assertion
    changes = sum(1 for cycle in range(len(schedule))
                  if schedule[cycle][0] != (schedule[cycle - 1][0] if cycle else 0))
    watched = f"scan_en changes {changes}, checked edges {len(schedule) - 1}"
    if len(lines) < 2 or lines[-2] != watched:
        raise Failure(f"scan_en assertion saw '{lines[-2] if len(lines) > 1 else ''}', not '{watched}'")
    print(f"scan_sim: scan_en assertion held on {len(schedule) - 1} rising edges over {changes} changes")
    responses = []
    for line in lines[:-2]:
        if not re.fullmatch(f"[01]{{{len(outputs)}}}", line):
            raise Failure(f"unparsed response line '{line[:40]}'")
        responses.append(line)
    stamp("simulation done", started)

    # Verdict by chain
    passed = True
    failed = []
    shift_end = sum(1 for _, _, phase in schedule if phase == "shift")
    for chain in chains:
        position = len(outputs) - 1 - outputs.index(chain.scan_out)
        seen = [int(line[position]) for line in responses]
        flops = len(chain.flops)
        problems = []

        # Shift
        sent = "".join(str(bits[chain.number] ^ chain.parity) for _, bits, _ in schedule[:shift_end])
        got = "".join(str(bit) for bit in seen[:shift_end])
        latencies = {cycle - tokens.label[token][2] for cycle, token in enumerate(expected[chain.number][:shift_end])
                     if tokens.label[token][0] == "in"}
        if len(latencies) != 1:
            problems.append(f"model latency not unique {sorted(latencies)[:3]}")
        latency = min(latencies) if latencies else None
        measured = [delay for delay in range(shift_end - args.margin) if got[delay:] == sent[:shift_end - delay]]
        shift_bad = sum(1 for cycle, token in enumerate(expected[chain.number][:shift_end])
                        if tokens.label[token][0] == "in" and seen[cycle] != tokens.value[token] ^ chain.parity)
        if measured != [latency]:
            problems.append(f"scan_out follows scan_in after {measured[:3] or 'no fixed number of'} cycles, "
                            f"not {latency}")
        elif latency != flops:
            problems.append(f"shift latency {latency} cycles differs from the chain's {flops} flops")
        if shift_bad:
            problems.append(f"{shift_bad} shift bits wrong")

        # Capture
        unknown = []
        wrong = []
        compared = 0
        for cycle, token in enumerate(expected[chain.number]):
            label = tokens.label[token]
            if label[0] != "cap":
                continue
            compared += 1
            name = chain.elements[label[3]]["name"]
            value = tokens.value[token]
            if value == X:
                unknown.append(name)
            elif seen[cycle] != value ^ chain.parity:
                wrong.append(name)
        if compared != flops * args.patterns:
            problems.append(f"{compared} captured bits seen, {flops * args.patterns} expected")
        if unknown:
            problems.append(f"{len(unknown)} captured bits unknown, first {unknown[0]}")
        if wrong:
            problems.append(f"{len(wrong)} captured bits wrong, first {wrong[0]}")

        verdict = "PASS" if not problems else "FAIL"
        passed &= not problems
        falling = sum(1 for position in chain.flops if chain.elements[position]["edge"] == "fall")
        blocks = {}
        for position in chain.flops:
            name = chain.elements[position]["name"]
            block = name.split("/")[0] if "/" in name else top_name
            blocks[block] = blocks.get(block, 0) + 1
        where = ", ".join(f"{count} {block}" for block, count in blocks.items()) if len(blocks) > 1 else ""
        good = compared - len(unknown) - len(wrong)
        print(f"scan_sim: chain {chain.scan_in} to {chain.scan_out}: {flops} flops "
              f"({where + ', ' if where else ''}{falling} on the falling edge), "
              f"{len(chain.latches)} lockup latches, shift latency {measured[0] if measured else 'not found'} "
              f"(expected {latency}) cycles, capture {good}/{flops * args.patterns} bits: "
              f"{verdict}" + (f" ({'; '.join(problems)})" if problems else ""))
        if problems:
            failed.append(chain.scan_in)
        with open(out / f"chain{chain.number}.txt", "w") as stream:
            for element in chain.elements:
                stream.write(f"{element['kind']} {element.get('edge', element.get('phase'))} "
                             f"{element['parity']} {element['name']}\n")
    stamp("done", started)
    print("scan_sim: PASS" if passed else f"scan_sim: FAIL on the chains from {', '.join(failed)}")
    return passed


if __name__ == "__main__":
    main()
