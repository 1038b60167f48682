#!/usr/bin/env python3
# ============================================================================
# unit_power.py : span power by unit, SRAM and clock gate
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT"}
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|h2r_leaf|h2r_clock_split|clkinv)")


def fail(text):
    print(f"unit_power: FAIL, {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = path.read_text()
    body = re.search(r"^module h2r_span\b.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{path} has no module h2r_span")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body.group(0)):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        cells[clean(name)] = (cell, {pin: clean(net) for pin, net in connections.items()})
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("RM_IHPSG13") and pin.endswith("_DOUT"))


def unit_of(name):
    if name.startswith("g_lane["):
        lane = name.split("]", 1)[0] + "]"
        return f"{lane}.u_tap" if ".u_tap." in name else f"{lane}.u_lane"
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def attribute(cells, loads):
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = name

    group = {}
    for name, (cell, _) in cells.items():
        unit = unit_of(name)
        if unit and cell.startswith("RM_IHPSG13"):
            group[name] = "SRAM " + unit
        elif unit:
            group[name] = unit

    # Clock network cells go to the gate (or the root) that feeds them
    def clock_root(name, seen=()):
        cell, pins = cells[name]
        if cell in GATE_CELLS:
            return name
        if name in seen:
            return "clk_core"
        source = driver.get(pins.get("A", pins.get("CLK", "")))
        if source is None:
            return "clk_core"
        return clock_root(source, seen + (name,))

    clock_group = {}
    for name in cells:
        if CLOCK_NAME.match(name):
            _, pins = cells[name]
            root = driver.get(pins.get("A", ""))
            clock_group[name] = clock_root(root) if root else "clk_core"

    # Data cells belong to the unit whose registers or SRAM they feed
    queue = collections.deque()
    for name in group:
        queue.append((name, group[name]))
    while queue:
        name, unit = queue.popleft()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if is_output(cell, pin):
                continue
            source = driver.get(net)
            if source is None or source in group or source in clock_group:
                continue
            if cells[source][0] in GATE_CELLS:
                continue
            group[source] = unit.replace("SRAM ", "")
            queue.append((source, group[source]))

    # Gates go to the unit of the registers behind them
    for name, (cell, pins) in cells.items():
        if cell not in GATE_CELLS:
            continue
        named = unit_of(name)
        if named:
            group[name] = named
            continue
        votes = collections.Counter()
        frontier = [pins["GCLK"]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, (sink_cell, sink_pins) in loads.get(net, []):
                if sink in clock_group:
                    frontier += [n for p, n in sink_pins.items() if is_output(sink_cell, p)]
                elif sink in group:
                    votes[group[sink]] += 1
        group[name] = votes.most_common(1)[0][0] if votes else "boundary"
    return group, clock_group, driver


# ----------------------------------------------------------------------------
# Power and activity
# ----------------------------------------------------------------------------
def read_power(path):
    text = path.read_text(errors="replace")
    if "UNIT-POWER-DONE" not in text:
        fail(f"{path} did not reach its end")
    power = {}
    row = re.compile(r"^\s*(-?[0-9.]+e[-+]\d+)\s+(-?[0-9.]+e[-+]\d+)\s+(-?[0-9.]+e[-+]\d+)\s+"
                     r"(-?[0-9.]+e[-+]\d+)\s+(\S+)\s*$")
    for line in text.splitlines():
        found = row.match(line)
        if found:
            power[clean(found.group(5)).replace("\\", "")] = [float(found.group(i)) for i in range(1, 5)]
    if not power:
        fail(f"no instance rows in {path}")
    return power


def read_toggles(path, scope):
    # Toggle counts of the nets directly under the span scope
    counts = {}
    target = scope.split("/")
    stack = []
    depth = 0
    net_row = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append((stripped.split()[1], depth))
            elif [name for name, _ in stack] == target:
                found = net_row.match(line)
                if found:
                    counts[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
            depth += line.count("(") - line.count(")")
            while stack and stack[-1][1] >= depth:
                stack.pop()
    if "clk_core" not in counts:
        fail(f"{path} has no clk_core under {scope}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--power", nargs="+", required=True, help="MODE=LOG of instance_power.tcl")
    parser.add_argument("--saif", nargs="*", default=[], help="MODE=SAIF of the same runs")
    parser.add_argument("--scope", default="power_bench/tb/dut/u_span_a")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not is_output(cell, pin):
                loads[net].append((name, (cell, pins)))
    group, clock_group, driver = attribute(cells, loads)

    modes = {}
    for item in args.power:
        mode, path = str(item).split("=", 1)
        modes[mode] = read_power(Path(path))

    # Table by unit
    tables = {}
    unknown = collections.Counter()
    for mode, power in modes.items():
        table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
        for name, values in power.items():
            if name in clock_group:
                root = clock_group[name]
                key = "clock " + (group.get(root, root) if root != "clk_core" else "clk_core root")
            elif name in group:
                key = group[name]
            elif cells.get(name, ("",))[0].startswith(("sg13g2_antennanp", "sg13g2_fill", "sg13g2_decap")):
                key = "fill and antenna"
            else:
                key = "boundary"
                unknown[name] += 1
            entry = table[key]
            for i in range(4):
                entry[i] += values[i]
            entry[4] += 1
        tables[mode] = table

    keys = sorted(set().union(*[set(t) for t in tables.values()]),
                  key=lambda k: -max(t.get(k, [0, 0, 0, 0])[3] for t in tables.values()))
    header = f"{'Group':<30} {'Cells':>6}"
    for mode in modes:
        header += f" | {mode + ' int':>12} {'sw':>7} {'leak':>6} {'total':>7}"
    print(header + "   (mW)")
    for key in keys:
        count = max(t.get(key, [0, 0, 0, 0, 0])[4] for t in tables.values())
        line = f"{key:<30} {count:>6}"
        for mode in modes:
            values = tables[mode].get(key, [0, 0, 0, 0, 0])
            line += f" | {values[0] * 1e3:>12.3f} {values[1] * 1e3:>7.3f} {values[2] * 1e3:>6.3f} {values[3] * 1e3:>7.3f}"
        print(line)
    line = f"{'Sum':<30} {'':>6}"
    for mode in modes:
        sums = [sum(v[i] for v in tables[mode].values()) for i in range(4)]
        line += f" | {sums[0] * 1e3:>12.3f} {sums[1] * 1e3:>7.3f} {sums[2] * 1e3:>6.3f} {sums[3] * 1e3:>7.3f}"
    print(line)

    # Clock gate duty
    if args.saif:
        toggles = {}
        for item in args.saif:
            mode, path = str(item).split("=", 1)
            toggles[mode] = read_toggles(Path(path), args.scope)
        print(f"\n{'Gate':<34} {'Unit':<22} {'Flops':>5}" + "".join(f" {m + ' duty':>14}" for m in toggles))
        flops_behind = collections.Counter()
        for name, (cell, pins) in cells.items():
            if "CLK" in pins and not cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp", "RM_")) and name not in clock_group:
                net = pins["CLK"]
                source = driver.get(net)
                hops = 0
                while source in clock_group and hops < 50:
                    source = driver.get(cells[source][1].get("A", ""))
                    hops += 1
                if source is not None and cells[source][0] in GATE_CELLS:
                    flops_behind[source] += 1
        for name, (cell, pins) in sorted(cells.items(), key=lambda item: group.get(item[0], "")):
            if cell not in GATE_CELLS:
                continue
            line = f"{name:<34} {group.get(name, '-'):<22} {flops_behind[name]:>5}"
            for mode, counts in toggles.items():
                clock = counts.get("clk_core", (0, 0))[1]
                gated = counts.get(pins["GCLK"])
                duty = 100.0 * gated[1] / clock if gated and clock else float("nan")
                line += f" {duty:>13.1f}%"
            print(line)

    if unknown:
        print(f"\nunit_power: {sum(unknown.values())} cells outside any unit counted as boundary")


if __name__ == "__main__":
    main()
