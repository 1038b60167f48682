#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of the chip's static IR drop, VDD and VSS side by side
# ============================================================================
# Reads the node voltages that sign-off's ir check wrote for the top
# (ir/VDD.voltage.csv and ir/VSS.voltage.csv) and draws the worst drop in
# each cell of a grid over the die as a PNG, blue at no drop and red at the
# level's limit. Grid cells without a node of the top are grey: the spans
# are macros at the top, and their own drop is analysed in the span's run.
# Prints the worst drop of each rail and fails when a file or column is
# missing or a line cannot be read.

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def fail(text):
    print(f"ir_map: FAIL, {text}")
    sys.exit(1)


def read_nodes(path):
    if not path.is_file():
        fail(f"missing {path}")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        need = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(need)}")
        for number, row in enumerate(reader, start=2):
            try:
                nodes.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path}:{number} cannot be read")
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


def colour(fraction):
    # Blue, cyan, green, yellow, red from 0 to 1 of the limit
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0, 0, 160), (0, 180, 220), (0, 190, 60), (240, 220, 0), (220, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    low, high = stops[index], stops[index + 1]
    part = position - index
    return tuple(int(low[channel] + (high[channel] - low[channel]) * part) for channel in range(3))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", type=Path, required=True, help="sign-off's ir folder of the top")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage of the analysis")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's drop limit, % of supply")
    parser.add_argument("--pixel", type=float, default=12.0, help="grid cell in um")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.pixel) + 1
    rows = int(args.die[1] / args.pixel) + 1
    gap = 8
    limit_v = args.volts * args.limit_pct / 100.0
    panels = []
    for rail in ("VDD", "VSS"):
        nodes = read_nodes(args.ir_dir / f"{rail}.voltage.csv")
        worst = [[None] * columns for _ in range(rows)]
        peak = (0.0, 0.0, 0.0)
        for x, y, volts in nodes:
            drop = args.volts - volts if rail == "VDD" else volts
            column = min(max(int(x / args.pixel), 0), columns - 1)
            row = min(max(int(y / args.pixel), 0), rows - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            if drop > peak[0]:
                peak = (drop, x, y)
        print(f"ir_map: {rail} worst drop {peak[0] * 1e3:.2f} mV ({100 * peak[0] / args.volts:.3f}%) "
              f"at ({peak[1]:.1f}, {peak[2]:.1f}), {len(nodes)} nodes")
        panels.append(worst)

    width = 2 * columns + gap
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for index, worst in enumerate(panels):
            for column in range(columns):
                drop = worst[row][column]
                line.append((90, 90, 90) if drop is None else colour(drop / limit_v))
            if index == 0:
                line.extend([(255, 255, 255)] * gap)
        pixels.append(line)
    # Scale bar under the panels, 0 to the limit
    for _ in range(6):
        pixels.append([(255, 255, 255)] * width)
    for _ in range(10):
        pixels.append([colour(column / (width - 1)) for column in range(width)])
    write_png(args.out, width, len(pixels), pixels)
    print(f"ir_map: {args.out} written ({width} x {len(pixels)} pixels, "
          f"red at {limit_v * 1e3:.1f} mV)")


if __name__ == "__main__":
    main()
