#!/usr/bin/env python3
# ============================================================================
# pinout.py : generates the chip pinout and checks it
# ============================================================================

import argparse
import json
import os
import re
import sys

EDGES = ("north", "west", "east", "south")
SUPPLY_NETS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
IO_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"


def fail(message):
    sys.exit("pinout: FAIL, " + message)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def centre(box, scale):
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def read_layout(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    insts = {inst.getName(): inst for inst in block.getInsts()}

    pads = []
    for name, inst in sorted(insts.items()):
        cell = inst.getMaster().getName()
        if not cell.startswith("sg13g2_IOPad"):
            continue
        bond = insts.get("IO_BOND_" + name)
        if bond is None:
            fail(f"pad {name} has no bond pad")
        pin = None
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
                pin = iterm.getNet().getName()
        pads.append({
            "instance": name,
            "cell": cell,
            "pin": pin,
            "bond": centre(bond.getBBox(), scale),
            "cell_centre": centre(inst.getBBox(), scale),
        })
    return {"die": [die.xMax() / scale, die.yMax() / scale], "pads": pads}


def place(layout):
    width, height = layout["die"]
    for pad in layout["pads"]:
        x, y = pad["bond"]
        distance = {"west": x, "east": width - x, "south": y, "north": height - y}
        pad["edge"] = min(distance, key=distance.get)
        pad["name"] = pad["instance"].rsplit(".", 1)[-1].removeprefix("u_pad_")
    for edge in EDGES:
        # North and south count from west to east, west and east from south
        axis = 0 if edge in ("north", "south") else 1
        members = sorted((pad for pad in layout["pads"] if pad["edge"] == edge),
                         key=lambda pad: pad["bond"][axis])
        for order, pad in enumerate(members, start=1):
            pad["order"] = order


# ----------------------------------------------------------------------------
# Pad cell Liberty
# ----------------------------------------------------------------------------
def block_of(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced Liberty group")


def read_liberty(path, cells):
    if not os.path.isfile(path):
        fail(f"no pad Liberty {path}")
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^library\s*\((\S+)\)", text, re.M)
    if library is None:
        fail(f"no library group in {path}")
    views = {}
    for cell in cells:
        found = re.search(r"cell\s*\(\s*" + cell + r"\s*\)", text)
        if found is None:
            fail(f"no cell {cell} in {path}")
        body = block_of(text, found.start())
        view = {"direction": "supply", "drive": None}
        pad_pin = re.search(r"pin\s*\(\s*pad\s*\)", body)
        if pad_pin is not None:
            pin = block_of(body, pad_pin.start())
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin)
            if direction is None:
                fail(f"no direction on {cell} pad")
            view["direction"] = {"input": "in", "output": "out", "inout": "inout"}[direction.group(1)]
            drive = re.search(r"drive_current\s*:\s*([\d.]+)", pin)
            if drive is not None:
                view["drive"] = float(drive.group(1))
                # The attribute is 30 under a current_unit of 1uA. The cell
                # name and the kit's drive simulation give mA, so mA is taken.
                named = re.search(r"(\d+)mA$", cell)
                if named is None or float(named.group(1)) != view["drive"]:
                    fail(f"{cell}: drive_current {view['drive']} differs from the cell name")
            elif view["direction"] != "in":
                fail(f"no drive_current on {cell} pad")
        views[cell] = view
    return library.group(1), views


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------
def simple_tables(text):
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if re.match(r"^=+( +=+)+\s*$", lines[index]):
            rule = lines[index]
            spans = [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]
            rows, rules = [], 1
            index += 1
            while index < len(lines) and rules < 3:
                line = lines[index]
                if line == rule:
                    rules += 1
                elif line.strip():
                    cells = []
                    for number, (start, end) in enumerate(spans):
                        stop = len(line) if number == len(spans) - 1 else spans[number + 1][0]
                        cells.append(line[start:stop].strip())
                    rows.append(cells)
                index += 1
            tables.append((index, rows))
        else:
            index += 1
    return tables


def table_after(text, sentence):
    found = re.search(r"\s+".join(map(re.escape, sentence.split())), text)
    if found is None:
        fail(f"no '{sentence}' in the specification")
    line = text[:found.start()].count("\n")
    for end, rows in simple_tables(text):
        if end > line:
            return rows
    fail(f"no table after '{sentence}'")


def expand_bus(name):
    bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if bus is None:
        return [name]
    high, low = int(bus.group(2)), int(bus.group(3))
    return [f"{bus.group(1)}[{bit}]" for bit in range(high, low - 1, -1)]


def specified_pins(interface):
    rows = table_after(interface, "The following table gives the signal pads.")
    pins = {}
    header = True
    for cells in rows:
        if header:
            header = False
            continue
        name, direction, edge = cells[0], cells[1], cells[2]
        if not name:
            continue
        for bit in expand_bus(name):
            pins[bit] = {"direction": direction, "edge": {"N": "north", "S": "south", "W": "west",
                                                          "E": "east"}[edge]}
    counts = re.search(r"The\s+chip\s+has\s+(\d+)\s+pads:\s+(\d+)\s+signal\s+pads\s+and\s+(\d+)\s+supply\s+pads", interface)
    cells = re.search(r"Inputs\s+use\s+``(\w+)``\s+and\s+outputs\s+``(\w+)``", interface)
    if counts is None or cells is None:
        fail("the interface specification states no pad counts or pad cells")
    return pins, [int(count) for count in counts.groups()], {"in": cells.group(1), "out": cells.group(2)}


def specified_order(spec):
    rows = table_after(spec, "The following table gives the pads by edge")
    order, edge = {}, None
    for cells in rows[1:]:
        if cells[0]:
            edge = cells[0].lower()
            order[edge] = cells[1]
        else:
            order[edge] += " " + cells[1]
    result = {}
    for edge, listing in order.items():
        names = []
        same = re.match(r"as (\w+), for span B", listing)
        if same:
            continue
        for item in listing.split(","):
            item = item.strip()
            run = re.match(r"^(\w+?)(\d+) to (\d+)$", item)
            if run:
                first, last = int(run.group(2)), int(run.group(3))
                step = -1 if last < first else 1
                names += [f"{run.group(1)}{bit}" for bit in range(first, last + step, step)]
            else:
                names.append(item)
        result[edge] = names
    for edge, listing in order.items():
        same = re.match(r"as (\w+), for span B", listing)
        if same:
            result[edge] = [name.replace("_a_", "_b_") for name in result[same.group(1)]]
    if sorted(result) != sorted(EDGES):
        fail("the pad order table does not give all four edges")
    return result


def generic(pad):
    if pad["cell"] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        return re.sub(r"_(north|south|east|west)\d*$", "", pad["name"])
    return pad["name"]


def compare(layout, views, interface, spec):
    pins, counts, cells = specified_pins(interface)
    order = specified_order(spec)
    differences = []
    pads = layout["pads"]
    signal = [pad for pad in pads if views[pad["cell"]]["direction"] != "supply"]

    if [len(pads), len(signal), len(pads) - len(signal)] != counts:
        differences.append(f"{len(pads)} pads, {len(signal)} signal and {len(pads) - len(signal)} supply "
                           f"against {counts[0]}, {counts[1]} and {counts[2]}")
    for pad in signal:
        want = pins.get(pad["pin"])
        if want is None:
            differences.append(f"{pad['pin']}: not in the pin table")
            continue
        direction = views[pad["cell"]]["direction"]
        if direction != want["direction"]:
            differences.append(f"{pad['pin']}: direction {direction} against {want['direction']}")
        if pad["edge"] != want["edge"]:
            differences.append(f"{pad['pin']}: {pad['edge']} edge against {want['edge']}")
        if pad["cell"] != cells[direction]:
            differences.append(f"{pad['pin']}: cell {pad['cell']} against {cells[direction]}")
    for pin in sorted(set(pins) - {pad["pin"] for pad in signal}):
        differences.append(f"{pin}: in the pin table but not in the layout")
    for edge in EDGES:
        placed = [generic(pad) for pad in sorted(pads, key=lambda pad: pad.get("order", 0))
                  if pad["edge"] == edge]
        if placed != order[edge]:
            differences.append(f"{edge} edge order {', '.join(placed)} against {', '.join(order[edge])}")
    return differences


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_document(path, run, layout, library, views, differences):
    pads = sorted(layout["pads"], key=lambda pad: (EDGES.index(pad["edge"]), pad["order"]))
    width, height = layout["die"]
    rows = []
    for pad in pads:
        view = views[pad["cell"]]
        pin = pad["pin"] if view["direction"] != "supply" else SUPPLY_NETS[generic(pad)]
        drive = f"{view['drive']:g} mA" if view["drive"] else "none"
        rows.append([pad["name"], pin, pad["edge"], pad["order"], pad["cell"], drive, view["direction"],
                     f"{pad['bond'][0]:.2f}", f"{pad['bond'][1]:.2f}",
                     f"{pad['cell_centre'][0]:.2f}", f"{pad['cell_centre'][1]:.2f}"])
    cell_rows = []
    for cell in sorted(views):
        view = views[cell]
        count = sum(1 for pad in pads if pad["cell"] == cell)
        drive = f"{view['drive']:g} mA" if view["drive"] else "none"
        cell_rows.append([cell, count, view["direction"], drive])

    if differences:
        result = ("The check found the following differences, so the pinout does not match the "
                  "specification.\n\n" + "\n".join(f"* {difference}" for difference in differences))
    else:
        result = "The check found no difference."

    text = f""".. Generated by scripts/pinout.py from the final database of {run}. Do not edit.

======================
H2R Regenerator Pinout
======================

1. Pads
=======

The chip has {len(pads)} pads on a die of {width:,.2f} um by {height:,.2f} um, as placed in
{run}. Coordinates are in um from the lower-left corner of the die, north
up. Each pad is given by the centre of its bond pad (``bondpad_70x70``) and
of its pad cell. The order counts from west to east on the north and south
edges and from south to north on the west and east edges.

The following table gives the pads.

{table(["Name", "Pin", "Edge", "Order", "Cell", "Drive", "Dir", "Bond X", "Bond Y", "Cell X", "Cell Y"], rows)}

2. Pad Cells
============

The drive of an output pad is the ``drive_current`` attribute of its
``pad`` pin in the kit's {library} library. That
library declares a current unit of 1 uA, while the cell names and the kit's
drive simulation (SimOutDriveStrength, sections Sink current and Source
current) give the value in mA, so mA is taken. The same simulation gives
17.3 mA of source and 17.4 mA of sink current for ``sg13g2_IOPadOut30mA``
at the slow corner.

The following table gives the pad cells.

{table(["Cell", "Pads", "Dir", "Drive"], cell_rows)}

3. Check Against the Specification
==================================

Every signal pad's pin, direction, edge and cell is compared with the pin
table of the H2R Regenerator Interface (section 1 Chip Pins), the pad
counts with the same section, and the order of every pad on each edge with
the pad table of the H2R Regenerator Design Specification (section 7.2 Top
floorplan). {result}

This document is generated by ``make pinout`` (``scripts/pinout.py``) from
the final database of {run}, and that command fails on any difference.
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--pads", help="pad list written by --dump")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dump")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), IO_LIBERTY))
    args = parser.parse_args()

    if args.odb:
        if not os.path.isfile(args.odb):
            fail(f"no database {args.odb}")
        layout = read_layout(args.odb)
    else:
        with open(args.pads) as handle:
            layout = json.load(handle)
    if not layout["pads"]:
        fail("no pads in the layout")
    if args.dump:
        with open(args.dump, "w") as handle:
            json.dump(layout, handle, indent=1)
            handle.write("\n")

    place(layout)
    library, views = read_liberty(args.liberty, sorted({pad["cell"] for pad in layout["pads"]}))
    with open(args.interface) as handle:
        interface = handle.read()
    with open(args.spec) as handle:
        spec = handle.read()
    differences = compare(layout, views, interface, spec)
    write_document(args.out, args.run, layout, library, views, differences)

    for difference in differences:
        print("pinout: " + difference)
    if differences:
        fail(f"{len(differences)} differences from the specification, written to {args.out}")
    print(f"pinout: PASS, {len(layout['pads'])} pads match the specification, written to {args.out}")


if __name__ == "__main__":
    main()
