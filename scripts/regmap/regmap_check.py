#!/usr/bin/env python3
# ============================================================================
# regmap_check.py : register map of the interface document against the RTL
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts"))
from pinout import table_after  # noqa: E402

ALL = 0xFFFFFFFF
CHIP, SPAN_A, SPAN_B, RESERVED = 0, 1, 2, 3


def verdict(passed, text):
    print(f"regmap: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def number(text):
    text = text.replace(",", "")
    return int(text, 16) if text.lower().startswith("0x") else int(text)


def bit_range(text):
    found = re.match(r"^\[(\d+)(?::(\d+))?\]$", text)
    if found is None:
        verdict(False, f"unparsed bits '{text}'")
    high = int(found.group(1))
    low = int(found.group(2)) if found.group(2) else high
    return high, low


def registers(document, sentence):
    rows = table_after(document, sentence)
    if not rows or rows[0][:6] != ["Address", "Register", "Bits", "Field", "Access", "Reset"]:
        verdict(False, f"the table after '{sentence}' has no register header")
    found = {}
    for cells in rows[1:]:
        if not cells[0]:
            if found:
                found[list(found)[-1]]["behavior"] += " " + cells[6]
            continue
        address, name, bits, field, access, reset, behavior = cells
        if access not in ("RO", "RW", "W1C", "WC", "WO"):
            verdict(False, f"{name}.{field}: unknown access '{access}'")
        high, low = bit_range(bits)
        entry = found.setdefault(address, {"name": name, "fields": [], "behavior": ""})
        entry["fields"].append({"name": field, "high": high, "low": low, "access": access,
                                "reset": None if reset == "none" else number(reset)})
        entry["behavior"] += " " + behavior
    return found


def mask_of(field):
    return ((1 << (field["high"] - field["low"] + 1)) - 1) << field["low"]


def reset_of(entry):
    value = 0
    for field in entry["fields"]:
        if field["reset"] is None:
            return None
        value |= (field["reset"] << field["low"]) & mask_of(field)
    return value


def after_ones(entry, before):
    # Value read back after a write of all ones, by access type
    value = before
    for field in entry["fields"]:
        mask = mask_of(field)
        if field["access"] == "RW":
            value |= mask
        elif field["access"] in ("W1C", "WC", "WO"):
            value &= ~mask
    ignored = re.search(r"A write of (\d+) is ignored", entry["behavior"])
    if ignored:
        field = entry["fields"][0]
        if (ALL & mask_of(field)) >> field["low"] == int(ignored.group(1)):
            return before
    return value & ALL


def sign_extend(value):
    value &= 0xFFFFFF
    return value | 0xFF000000 if value & 0x800000 else value


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def plan(document):
    chip = registers(document, "The following table gives the chip registers.")
    span = registers(document, "The following table gives the span registers.")
    idle = re.search(r"STATUS\s+reads\s+(0x[0-9A-Fa-f]+)\s+in\s+idle\s+mode", document)
    cursor = re.search(r"writes\s+the\s+FFE\s+cursor\s+tap\s+\(word\s+(\d+)\s+of\s+``u_eq``\)\s+"
                       r"to\s+the\s+gain\s+of\s+[\d.]+\s+\((0x[0-9A-Fa-f]+)\)", document)
    if idle is None or cursor is None:
        verdict(False, "the document gives no STATUS value in idle or no FFE cursor word")

    steps = []

    def read(target, address, expected, label, mask=ALL, error=0):
        steps.append((0, target, address, 0, expected, mask, error, label))

    def write(target, address, data, label, error=0):
        steps.append((1, target, address, data, 0, 0, error, label))

    windows = {}
    singles = {}
    for address, entry in span.items():
        if "-" in address:
            first, last = (number(part) for part in address.split("-"))
            windows[entry["name"]] = (first, last)
        else:
            singles[number(address)] = entry
    chip_singles = {number(address): entry for address, entry in chip.items()}
    bus_error = next(address for address, entry in chip_singles.items() if entry["name"] == "BUS_ERROR")
    span_enable = next(address for address, entry in chip_singles.items() if entry["name"] == "SPAN_ENABLE")
    status = next(address for address, entry in singles.items() if entry["name"] == "STATUS")
    span_id = next(address for address, entry in singles.items() if entry["name"] == "SPAN_ID")

    def error_bit(name):
        fields = chip_singles[bus_error]["fields"]
        return 1 << next(field["low"] for field in fields if field["name"] == name)

    # Chip registers at reset, and the unlisted chip words
    for address, entry in sorted(chip_singles.items()):
        read(CHIP, address, reset_of(entry), f"chip {entry['name']} at reset")
    listed = set(chip_singles)
    for address in (max(listed) + 1, 0xFFF):
        read(CHIP, address, 0, f"chip unlisted 0x{address:03X}")

    # Errors of a disabled span and of target 3
    read(SPAN_A, span_id, 0, "span A while disabled", error=1)
    read(CHIP, bus_error, error_bit("disabled"), "BUS_ERROR.disabled")
    write(CHIP, bus_error, ALL, "BUS_ERROR clear")
    read(RESERVED, 0, 0, "target 3", error=1)
    read(CHIP, bus_error, error_bit("reserved"), "BUS_ERROR.reserved")
    write(CHIP, bus_error, ALL, "BUS_ERROR clear")
    read(CHIP, bus_error, 0, "BUS_ERROR after clear")

    # Span registers at reset, in idle mode once enabled
    write(CHIP, span_enable, 0x3, "SPAN_ENABLE")
    for target, side in ((SPAN_A, "A"), (SPAN_B, "B")):
        for address, entry in sorted(singles.items()):
            expected = number(idle.group(1)) if address == status else reset_of(entry)
            read(target, address, expected, f"span {side} {entry['name']} at reset")
        for address in (max(singles) + 1, 0x0FF, 0x300, 0x3FF, 0x600, 0xFFF):
            if not any(first <= address <= last for first, last in windows.values()):
                read(target, address, 0, f"span {side} unlisted 0x{address:03X}")
        for name, (first, last) in sorted(windows.items()):
            read(target, first, 0, f"span {side} {name} first word after initialization")
            read(target, last, 0, f"span {side} {name} last word after initialization")
        eq_first = windows["EQ"][0]
        read(target, eq_first + int(cursor.group(1)), number(cursor.group(2)), f"span {side} FFE cursor")

    # Writes of all ones, then the reset value again
    for address, entry in sorted(singles.items()):
        before = number(idle.group(1)) if address == status else reset_of(entry)
        write(SPAN_A, address, ALL, f"span A {entry['name']} all ones")
        read(SPAN_A, address, after_ones(entry, before), f"span A {entry['name']} after all ones")
        if any(field["access"] == "RW" for field in entry["fields"]):
            write(SPAN_A, address, reset_of(entry), f"span A {entry['name']} restored")
            read(SPAN_A, address, before, f"span A {entry['name']} after restore")
    for name, (first, last) in sorted(windows.items()):
        for data in (ALL, 0x00800000, 0x007FFFFF, 0x12345678):
            write(SPAN_A, first + 1, data, f"span A {name} word 1 write {data:08X}")
            read(SPAN_A, first + 1, sign_extend(data), f"span A {name} word 1 read back")
    for address, entry in sorted(chip_singles.items()):
        if address == span_enable:
            continue
        before = reset_of(entry)
        write(CHIP, address, ALL, f"chip {entry['name']} all ones")
        read(CHIP, address, after_ones(entry, before), f"chip {entry['name']} after all ones")
        if any(field["access"] == "RW" for field in entry["fields"]):
            write(CHIP, address, before, f"chip {entry['name']} restored")
            read(CHIP, address, before, f"chip {entry['name']} after restore")

    # First access after a span soft reset, which the SPAN_RESET row above
    # asserted and released
    read(SPAN_A, span_id, reset_of(singles[span_id]), "span A after its soft reset")
    read(SPAN_A, windows["TAP0"][0] + 1, 0, "span A TAP0 word 1 cleared by its soft reset")
    return steps


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        verdict(False, "PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [libs / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              libs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              libs / "sg13g2_io/verilog/sg13g2_io.v",
              libs / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    used = set(re.findall(r"RM_IHPSG13_2P_\w+_bm_bist", (ROOT / "rtl/lib/sram_2p.sv").read_text()))
    models += [libs / "sg13g2_sram/verilog" / f"{name}.v" for name in sorted(used)]
    missing = [str(path) for path in models if not path.exists()]
    if missing:
        verdict(False, "missing kit model " + missing[0])
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--document", default=str(ROOT / "doc/interface.rst"))
    parser.add_argument("--out", default=str(ROOT / "build/regmap"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    steps = plan(Path(args.document).read_text())

    with open(out / "plan.hex", "w") as handle:
        for step in steps:
            handle.write(" ".join(f"{value:08x}" for value in step[:7]) + "\n")
    with open(out / "plan.json", "w") as handle:
        json.dump([step[7] for step in steps], handle, indent=1)

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    image = out / "regmap.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "regmap_tb", "-o", str(image)]
    command += [str(path) for path in sources + kit_models() + [HERE / "regmap_tb.sv"]]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        verdict(False, "iverilog not found")
    except subprocess.TimeoutExpired:
        verdict(False, f"compile timed out after {args.timeout} s")
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        verdict(False, f"Icarus cannot compile the RTL (compile.log in {out})")

    run = ["vvp", "-n", str(image), f"+plan={out / 'plan.hex'}", f"+steps={len(steps)}"]
    try:
        simulated = subprocess.run(run, capture_output=True, text=True, timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        verdict(False, f"simulation timed out after {args.timeout} s")
    log = simulated.stdout + simulated.stderr
    (out / "simulate.log").write_text(log)

    responses = {}
    for line in log.splitlines():
        found = re.match(r"^regmap: step (\d+) response ([0-9a-fA-FxXzZ]{12})$", line)
        if found:
            responses[int(found.group(1))] = found.group(2)
        elif re.match(r"^regmap: step (\d+) no response$", line):
            responses[int(line.split()[2])] = None
    if not re.search(r"^regmap: done, \d+ steps", log, re.M):
        verdict(False, f"no end line from the simulation (exit {simulated.returncode}, simulate.log)")

    differences = []
    assertions = sorted({line for line in log.splitlines() if line.startswith("ERROR:")})
    differences += [f"RTL assertion: {line}" for line in assertions]
    for index, step in enumerate(steps):
        write, target, address, data, expected, mask, error, label = step
        response = responses.get(index, "missing")
        if response is None or response == "missing":
            differences.append(f"{label}: no response")
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{12}", response):
            differences.append(f"{label}: response {response} has unknown bits")
            continue
        value = int(response, 16)
        if value >> 47 != error:
            differences.append(f"{label}: error bit {value >> 47}, the document gives {error}")
        elif not write and (value & mask) != (expected & mask):
            differences.append(f"{label}: reads 0x{value & ALL:08X}, the document gives 0x{expected:08X}")

    for difference in differences:
        print("regmap: " + difference)
    reads = sum(1 for step in steps if not step[0])
    verdict(not differences, f"{len(steps)} ring accesses ({reads} reads), {len(differences)} differ "
                              f"from {Path(args.document).name}")


if __name__ == "__main__":
    main()
