#!/usr/bin/env python3
# ============================================================================
# clock_gate_share.py : share of flops behind clock gates, span and top
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SPAN_NETLIST = ROOT / "build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base/1_2_yosys.v"
TOP_NETLIST = ROOT / "build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base/1_2_yosys.v"
LIBERTIES = ["ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
SPAN_MODULE = "h2r_span"
SPAN_CLOCK_PIN = "clk_core"
MIN_SHARE = 90.0


def fail(text):
    print(f"clock_gate_share: FAIL, {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.clock_pins = []
        self.sequential = False
        self.gate = False
        self.gate_outputs = []
        self.inputs = []
        self.outputs = {}


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    group = None
    depth = 0
    for raw in open(path):
        line = raw.split("/*")[0].strip()
        opened = line.count("{")
        closed = line.count("}")
        match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if match:
            kind, name = match.groups()
            if depth == 1 and kind == "cell":
                cell = cells[name] = Cell(name)
            elif depth == 2 and cell and kind == "pin":
                pin = name
            elif depth == 2 and cell and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
                group = kind
        elif cell:
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                key, value = match.groups()
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.gate = True
                elif depth == 3 and pin and key == "direction":
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.setdefault(pin, None)
                elif depth == 3 and pin and key == "function":
                    cell.outputs[pin] = value.replace(" ", "")
                elif depth == 3 and pin and key == "clock_gate_out_pin" and value == "true":
                    cell.gate_outputs.append(pin)
                elif depth == 3 and group and key in ("clocked_on", "enable"):
                    cell.clock_pins += re.findall(r"\w+", value)
        depth += opened - closed
        if depth <= 2:
            pin = None
            group = None
        if depth <= 1:
            cell = None
    return cells


def buffer_input(cell):
    # Buffers and inverters, by their Liberty function
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = next(iter(cell.outputs.values())) or ""
    name = cell.inputs[0]
    function = function.replace("(", "").replace(")", "")
    if function in (name, f"!{name}", f"{name}'"):
        return name
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        match = re.match(r"module\s+(\S+?)\s*\(", statement)
        if match:
            module = modules[match.group(1)] = {"inputs": set(), "assigns": {}, "instances": []}
            continue
        if module is None:
            continue
        word = statement.split(None, 1)[0]
        if word == "input":
            module["inputs"].add(net_name(statement.split()[-1]))
        elif word in ("output", "inout", "wire", "reg"):
            continue
        elif word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            module["assigns"][net_name(left)] = net_name(right)
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                continue
            cell, name, body = match.groups()
            pins = {pin: net_name(net)
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body)}
            module["instances"].append((cell, net_name(name), pins))
    return modules


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, name, module, cells):
        self.name = name
        self.module = module
        self.cells = cells
        self.drivers = {}
        for cell_name, instance, pins in module["instances"]:
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin in cell.outputs:
                if pin in pins:
                    self.drivers[pins[pin]] = (cell, instance, pin, pins)

    def trace(self, net):
        # Returns ("gate", cell), ("port", name) or ("stop", what)
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.module["assigns"]:
                net = self.module["assigns"][net]
                continue
            if net in self.drivers:
                cell, instance, pin, pins = self.drivers[net]
                if cell.gate and pin in (cell.gate_outputs or list(cell.outputs)):
                    return "gate", cell.name
                source = buffer_input(cell)
                if source and source in pins:
                    net = pins[source]
                    continue
                return "stop", cell.name
            bare = net.split("[")[0]
            if net in self.module["inputs"] or bare in self.module["inputs"]:
                return "port", net
            return "stop", "undriven" if not re.match(r"\d+'", net) else "constant"
        return "stop", "loop"

    def flops(self):
        result = Counter()
        for cell_name, instance, pins in self.module["instances"]:
            cell = self.cells.get(cell_name)
            if cell is None or not cell.sequential or cell.gate:
                continue
            clocks = [pins[pin] for pin in cell.clock_pins if pin in pins]
            if not clocks:
                result[("stop", "no clock pin")] += 1
                continue
            result[self.trace(clocks[0])] += 1
        return result


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--span", default=str(SPAN_NETLIST), help="span netlist (Verilog)")
    parser.add_argument("--top", default=str(TOP_NETLIST), help="top netlist (Verilog)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the kit's typical cells and pads)")
    parser.add_argument("--min-share", type=float, default=MIN_SHARE)
    args = parser.parse_args()

    # Inputs
    liberties = args.liberty
    if not liberties:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set")
        liberties = [os.path.join(os.environ["PDK_ROOT"], path) for path in LIBERTIES]
    for path in liberties + [args.span, args.top]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    cells = {}
    for path in liberties:
        cells.update(read_liberty(path))
    if not any(cell.gate for cell in cells.values()) or not any(cell.sequential for cell in cells.values()):
        fail("no clock gate or sequential cell read from the Liberty files")

    span_modules = read_netlist(args.span)
    top_modules = read_netlist(args.top)
    if SPAN_MODULE not in span_modules:
        fail(f"no module {SPAN_MODULE} in {args.span}")
    top_name = next((name for name in top_modules if name != SPAN_MODULE), None)
    if top_name is None:
        fail(f"no top module in {args.top}")

    # Per level
    span = Level(SPAN_MODULE, span_modules[SPAN_MODULE], cells)
    top = Level(top_name, top_modules[top_name], cells)
    span_flops = span.flops()
    top_flops = top.flops()

    print(f"{'Level':<22} {'Flops':>8} {'Gated':>8} {'Share':>8}  Clock of the rest")
    for level, counts in ((span, span_flops), (top, top_flops)):
        total = sum(counts.values())
        gated = sum(number for (kind, _), number in counts.items() if kind == "gate")
        rest = ", ".join(f"{what} {number}" for (kind, what), number in counts.most_common() if kind != "gate")
        print(f"{level.name + ', own gates':<22} {total:>8} {gated:>8} {share(gated, total):>7.1f}%  {rest or 'none'}")

    # Chip: each span instance counts its own gated flops, and the flops on
    # its clock port when the top drives that port from a gate
    span_total = sum(span_flops.values())
    span_gated = sum(number for (kind, _), number in span_flops.items() if kind == "gate")
    span_on_port = span_flops.get(("port", SPAN_CLOCK_PIN), 0)
    chip_total = sum(top_flops.values())
    chip_gated = sum(number for (kind, _), number in top_flops.items() if kind == "gate")
    local_gated = chip_gated
    instances = [(name, pins) for cell, name, pins in top.module["instances"] if cell == SPAN_MODULE]
    if not instances:
        fail(f"no {SPAN_MODULE} instance in {top_name}")
    for name, pins in instances:
        clock = top.trace(pins.get(SPAN_CLOCK_PIN, ""))
        behind_gate = clock[0] == "gate"
        gated = span_gated + (span_on_port if behind_gate else 0)
        chip_total += span_total
        chip_gated += gated
        local_gated += span_gated
        print(f"{name + ' in the top':<22} {span_total:>8} {gated:>8} {share(gated, span_total):>7.1f}%  "
              f"{SPAN_CLOCK_PIN} from {clock[1]} ({clock[0]})")

    local_share = share(local_gated, chip_total)
    chip_share = share(chip_gated, chip_total)
    print(f"{'chip, own gates':<22} {chip_total:>8} {local_gated:>8} {local_share:>7.1f}%")
    print(f"{'chip':<22} {chip_total:>8} {chip_gated:>8} {chip_share:>7.1f}%")

    passed = chip_share >= args.min_share
    print(f"clock_gate_share: {'PASS' if passed else 'FAIL'}, {chip_gated} of {chip_total} flops "
          f"behind clock gates ({chip_share:.1f}%, limit {args.min_share:g}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
