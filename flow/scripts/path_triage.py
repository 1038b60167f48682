#!/usr/bin/env python3
# ============================================================================
# path_triage.py : worst paths by unit, start, end and logic depth
# ============================================================================

import collections
import re
import sys


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return "(port)" if "$" not in name and not name.startswith("_") else "(glue)"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"^\s+\d+\s+[-\d.]+\s+[-\d.]+ [\^v] \S+ \((\w+)\)", arrival, re.M)
        logic = [cell for cell in cells if not re.match(r"sg13g2_(buf|inv|dlygate)", cell)]
        yield start, end, float(slack.group(1)) if slack else 0.0, len(logic), len(cells) - len(logic)


def main():
    with open(sys.argv[1]) as handle:
        found = list(paths(handle.read()))
    found.sort(key=lambda item: item[2])
    print(f"{'slack':>7}  {'logic':>5}  {'bufs':>4}  {'start unit':<16} {'end unit':<16} startpoint -> endpoint")
    for start, end, slack, depth, buffers in found[: int(sys.argv[2]) if len(sys.argv) > 2 else 40]:
        print(f"{slack:7.2f}  {depth:5d}  {buffers:4d}  {unit_of(start):<16} {unit_of(end):<16} {start} -> {end}")
    print()
    worst = {}
    counts = collections.Counter()
    for start, end, slack, depth, buffers in found:
        key = (unit_of(start), unit_of(end))
        counts[key] += 1
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, depth, buffers, start, end)
    print("failing endpoints by start unit and end unit, with the worst path of each")
    for key, (slack, depth, buffers, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        if slack < 0:
            print(f"  {key[0]:<14} -> {key[1]:<16} {counts[key]:5d} endpoints, worst {slack:7.2f},"
                  f" {depth} gates and {buffers} buffers: {start} -> {end}")


if __name__ == "__main__":
    main()
