# ============================================================================
# plan_common.py : database queries and grid arithmetic for floorplans
# ============================================================================

import json
import math
import os
import re

import odb

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
MANUFACTURING_GRID = 0.005


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def snap(value, pitch, origin=0.0, mode="nearest"):
    steps = (value - origin) / pitch
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(origin + steps * pitch, 3)


def on_grid(value, pitch=MANUFACTURING_GRID):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def macros_by_master(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            found.setdefault(master.getName(), []).append(inst)
    return found


def master_size_um(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() / dbu, master.getHeight() / dbu


def cell_area_by_group(block, groups):
    """Standard-cell area in um2, spread over groups of register names."""
    dbu = block.getDbUnitsPerMicron()
    total = 0.0
    registers = {name: 0.0 for name, _ in groups}
    registers["other"] = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad():
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        total += area
        if not re.match(r"sg13g2_s?df", master.getName()):
            continue
        flops += 1
        for name, pattern in groups:
            if re.search(pattern, inst.getName()):
                registers[name] += area
                break
        else:
            registers["other"] += area
    register_total = sum(registers.values()) or 1.0
    areas = {name: total * area / register_total for name, area in registers.items()}
    return areas, flops


def master_area(block, name):
    master = block.getDataBase().findMaster(name)
    if master is None:
        raise SystemExit(f"master {name} is not in the database")
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def ports_matching(block, pattern):
    return sorted(
        (bterm.getName() for bterm in block.getBTerms() if re.match(pattern, bterm.getName())),
        key=bit_order,
    )


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def spread(count, low, high, pitch):
    """Positions for count pins between low and high, on a track pitch."""
    if count == 0:
        return []
    step = max(pitch, (high - low) / count)
    first = low + step / 2
    return [snap(first + index * step, pitch) for index in range(count)]


def tcl_list(names):
    return "{" + " ".join(names) + "}"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def write_json(path, data):
    write(path, json.dumps(data, indent=2, sort_keys=True) + "\n")
