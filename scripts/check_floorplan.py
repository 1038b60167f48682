# ============================================================================
# check_floorplan.py : placed h2r_span against its floorplan targets
# ============================================================================
#
# Run as: openroad -python -exit scripts/check_floorplan.py --odb DB --settings FILE [--stage gpl]
#     or: ... --def DEF --settings FILE (reads the kit's LEFs first)
#     and/or: ... --top-floorplan FILE (the top's DIE_AREA and CORE_AREA, as
#             flow/floorplan/outline.py or top_plan.py writes them)

import argparse
import glob
import os
import re
import sys

import tomllib

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
HALO_UM = 20.0
MAX_ROW_UTILIZATION = 0.70
MIN_ROW_UTILIZATION = 0.20
GRID_UM = 0.005
SITE_UM = 0.48
ROW_UM = 3.78
CLOCK_INNER_UM = 100.0

# Role: master, name pattern, orientation. North to south in this order.
MACROS = [
    ("tap0", "RM_IHPSG13_2P_256x32_c2_bm_bist", r"tap\D*0|\[0\\?\].*tap|tap.*\[0", "R0"),
    ("tap1", "RM_IHPSG13_2P_256x32_c2_bm_bist", r"tap\D*1|\[1\\?\].*tap|tap.*\[1", "MX"),
    ("hist", "RM_IHPSG13_2P_256x32_c2_bm_bist", r"hist", "R0"),
    ("eq", "RM_IHPSG13_2P_512x32_c2_bm_bist", r"u_eq", "R0"),
    ("rcbuf", "RM_IHPSG13_2P_256x16_c2_bm_bist", r"rcbuf", "MX"),
]

PIN_SIDES = [
    (r"^(adc_|dac_)", "west"),
    (r"^(reg_|xs_|tx_sync$|enable$|bist_mode$|irq$|idle$)", "east"),
    (r"^(clk_core|rst_n)$", "north"),
    (r"^scan_", "south"),
]

SETTINGS = {
    "MIN_ROUTING_LAYER": {"Metal1", "Metal2"},
    "MAX_ROUTING_LAYER": {"Metal5"},
}
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3"}
GRID_TOP_LAYER = "TopMetal1"

# Top: a square die (requirements, item 7) under the die-area goal
TOP_LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "h2r_top.limits.toml")
TOP_CORE_EDGE_UM = 340.0     # pad depth and core ring (specification, section 7.2)


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(("PASS  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures.append(what)


def load(args):
    database = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(database, args.odb)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
        sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        odb.read_lef(database, os.path.join(platform, "lef", "sg13g2_tech.lef"))
        odb.read_lef(database, os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
        for lef in sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_2P_*_bm_bist.lef"))):
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), args.def_file)
    return database.getChip().getBlock()


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+):\s*(.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(block, report):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = {}
    for role, master, pattern, orient in MACROS:
        matches = [inst for inst in macros
                   if inst.getMaster().getName() == master and re.search(pattern, inst.getName())
                   and inst not in found.values()]
        report.check(len(matches) == 1, f"macro {role}: one {master} matching /{pattern}/ ({len(matches)} found)")
        if len(matches) != 1:
            continue
        inst = matches[0]
        found[role] = inst
        box = box_um(inst.getBBox(), dbu)
        report.check(inst.getOrient() == orient, f"macro {role}: orientation {inst.getOrient()}, wanted {orient}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"macro {role}: fixed ({inst.getPlacementStatus()})")
        on_grid = all(abs(value / GRID_UM - round(value / GRID_UM)) < 1e-6 for value in box[:2])
        report.check(on_grid, f"macro {role}: origin {box[0]:.3f} {box[1]:.3f} on the {GRID_UM} um grid")
        on_site = abs((box[0] - core[0]) / SITE_UM - round((box[0] - core[0]) / SITE_UM)) < 1e-6
        on_row = abs((box[1] - core[1]) / ROW_UM - round((box[1] - core[1]) / ROW_UM)) < 1e-6
        report.check(on_site and on_row, f"macro {role}: on the site and row grid")
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(inside, f"macro {role}: inside the core")
        report.check(box[0] - core[0] >= HALO_UM - 1e-6,
                     f"macro {role}: {box[0] - core[0]:.2f} um from the outer (west) core edge")

    roles = list(found)
    for index, first in enumerate(roles):
        for second in roles[index + 1:]:
            a = box_um(found[first].getBBox(), dbu)
            b = box_um(found[second].getBBox(), dbu)
            grown = [a[0] - HALO_UM + 1e-3, a[1] - HALO_UM + 1e-3, a[2] + HALO_UM - 1e-3, a[3] + HALO_UM - 1e-3]
            report.check(not overlaps(grown, b), f"macros {first} and {second}: at least {HALO_UM} um apart")
    order = [role for role, _, _, _ in MACROS if role in found]
    heights = [found[role].getBBox().yMin() for role in order]
    report.check(heights == sorted(heights, reverse=True), "macros: stacked north to south as " + ", ".join(order))
    return found


def check_keepouts(block, found, report, legalized):
    dbu = block.getDbUnitsPerMicron()
    halos = {role: box_um(inst.getBBox(), dbu) for role, inst in found.items()}
    for role in halos:
        x0, y0, x1, y1 = halos[role]
        halos[role] = [x0 - HALO_UM + 0.5, y0 - HALO_UM + 0.5, x1 + HALO_UM - 0.5, y1 + HALO_UM - 0.5]
    rows_in = [row.getName() for row in block.getRows()
               if any(overlaps(box_um(row.getBBox(), dbu), halo) for halo in halos.values())]
    report.check(not rows_in, f"keep-outs: no row inside a macro halo ({len(rows_in)} found)")
    core = box_um(block.getCoreArea(), dbu)
    blockages = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    for role, inst in found.items():
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        halo = [max(core[0], x0 - HALO_UM), max(core[1], y0 - HALO_UM),
                min(core[2], x1 + HALO_UM), min(core[3], y1 + HALO_UM)]
        covered = any(box[0] <= halo[0] + 1e-3 and box[1] <= halo[1] + 1e-3
                      and box[2] >= halo[2] - 1e-3 and box[3] >= halo[3] - 1e-3 for box in blockages)
        report.check(covered, f"keep-outs: macro {role} has a hard blockage over its halo")
    if not legalized:
        print("NOTE  keep-outs: cells are not legalized at global placement, so only rows and blockages are judged")
        return
    cells_in = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        for halo in halos.values():
            if halo[0] < centre[0] < halo[2] and halo[1] < centre[1] < halo[3]:
                cells_in.append(inst.getName())
                break
    report.check(not cells_in, f"keep-outs: no cell inside a macro halo ({len(cells_in)} found"
                 + (f", first {cells_in[0]})" if cells_in else ")"))


def check_utilization(block, report):
    dbu = block.getDbUnitsPerMicron()
    row_area = 0.0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy() / dbu / dbu
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = cell_area / row_area if row_area else 1.0
    report.check(MIN_ROW_UTILIZATION <= utilization <= MAX_ROW_UTILIZATION,
                 f"utilization: cells {cell_area:.0f} um2 over rows {row_area:.0f} um2 = {utilization:.3f}"
                 f" (target {MIN_ROW_UTILIZATION} to {MAX_ROW_UTILIZATION})")


def pin_side(block, bterm):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            shape = box_um(box, dbu)
            layer = box.getTechLayer().getName()
            if abs(shape[0] - die[0]) < 1e-3:
                return "west", layer, shape
            if abs(shape[2] - die[2]) < 1e-3:
                return "east", layer, shape
            if abs(shape[3] - die[3]) < 1e-3:
                return "north", layer, shape
            if abs(shape[1] - die[1]) < 1e-3:
                return "south", layer, shape
            return "inside", layer, shape
    return "unplaced", None, None


def check_pins(block, report):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    wrong = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer, shape = pin_side(block, bterm)
        layers.add(layer)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if wanted != side:
            wrong.append(f"{name} on {side}, wanted {wanted}")
        if name == "clk_core" and shape is not None:
            report.check(die[2] - shape[2] <= CLOCK_INNER_UM,
                         f"pins: clk_core {die[2] - shape[2]:.1f} um from the inner (east) corner")
    report.check(not wrong, "pins: every port on its edge" + (f" ({len(wrong)} wrong, first {wrong[0]})" if wrong else ""))
    report.check(layers <= SIGNAL_PIN_LAYERS, f"pins: signal pins on {sorted(str(layer) for layer in layers)}")


def reaches_port(net, bterm, depth=8):
    if net.getName() == bterm.getNet().getName():
        return True
    for iterm in net.getITerms():
        if depth > 0 and iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate|inv)",
                                                             iterm.getInst().getMaster().getName()):
            output = next(other for other in iterm.getInst().getITerms() if other.isOutputSignal())
            if output.getNet() is not None and reaches_port(output.getNet(), bterm, depth - 1):
                return True
    return False


def scan_loads(net, depth=8):
    """SCD pins on a net, or behind the buffers and inverters that repair put on it."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            loads.append(iterm)
        elif depth > 0 and re.match(r"sg13g2_(buf|dlygate|inv)", master):
            output = next(other for other in iterm.getInst().getITerms() if other.isOutputSignal())
            if output.getNet() is not None:
                loads.extend(scan_loads(output.getNet(), depth - 1))
    return loads


def check_scan(block, report):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    report.check(len(flops) > 0 and len(scan) == len(flops), f"scan: {len(scan)} of {len(flops)} flops are scan flops")
    scan_in = block.findBTerm("scan_in")
    scan_out = block.findBTerm("scan_out")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        report.check(False, "scan: scan_in and scan_out ports exist")
        return
    net = scan_in.getNet()
    length = 0
    seen = set()
    last = None
    while True:
        nexts = [iterm for iterm in scan_loads(net) if iterm.getInst().getName() not in seen]
        if len(nexts) != 1:
            break
        last = nexts[0].getInst()
        seen.add(last.getName())
        length += 1
        net = last.findITerm("Q").getNet()
        if net is None:
            break
    reaches = net is not None and scan_out.getNet() is not None and reaches_port(net, scan_out)
    report.check(reaches and length == len(scan),
                 f"scan: one chain scan_in to scan_out through {length} of {len(scan)} scan flops")
    report.check(last is None or "stage1" not in last.getName(),
                 f"scan: chain does not end on a synchronizer's first stage ({last.getName() if last else 'none'})")


def check_layers(block, settings, report):
    for key, allowed in SETTINGS.items():
        value = settings.get(key)
        report.check(value in allowed, f"settings: {key} = {value} (allowed {sorted(allowed)})")
    tech = block.getDataBase().getTech()
    top_layer = tech.findLayer(GRID_TOP_LAYER)
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        levels = set()
        if net is not None:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        levels.add(wire.getTechLayer().getRoutingLevel())
        top = max(levels) if levels else 0
        report.check(top == top_layer.getRoutingLevel(),
                     f"grid: {name} reaches {GRID_TOP_LAYER} and nothing above it (top level {top})")
        over = 0
        if net is not None:
            metal5 = tech.findLayer("Metal5")
            for inst in block.getInsts():
                if not inst.getMaster().isBlock():
                    continue
                box = inst.getBBox()
                crossing = False
                for swire in net.getSWires():
                    for wire in swire.getWires():
                        if not wire.isVia() and wire.getTechLayer().getName() == metal5.getName() \
                                and wire.yMin() >= box.yMin() and wire.yMax() <= box.yMax() \
                                and wire.xMin() < box.xMax() and wire.xMax() > box.xMin():
                            crossing = True
                            break
                    if crossing:
                        break
                over += 0 if crossing else 1
        report.check(net is not None and over == 0, f"grid: Metal5 straps of {name} over every SRAM ({over} without)")


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)$", line)
            if match:
                boxes[match.group(1)] = [float(value) for value in match.group(2).split()]
    return boxes


def check_top(path, report):
    boxes = read_boxes(path)
    die = boxes.get("DIE_AREA")
    core = boxes.get("CORE_AREA")
    report.check(die is not None and len(die) == 4 and core is not None and len(core) == 4,
                 f"top: DIE_AREA and CORE_AREA of four numbers each in {path}")
    if die is None or core is None or len(die) != 4 or len(core) != 4:
        return
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width - height) < 1e-6, f"top: die {width:.3f} x {height:.3f} um is square")
    with open(TOP_LIMITS, "rb") as handle:
        goals = [goal["max"] for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
    report.check(len(goals) == 1, f"top: one die_area_um2 goal in {TOP_LIMITS} ({len(goals)} found)")
    if len(goals) == 1:
        report.check(width * height <= goals[0], f"top: die area {width * height:,.0f} um2 within the goal of {goals[0]:.4g}")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.check(min(margins) >= TOP_CORE_EDGE_UM - 1e-6,
                 f"top: core at least {TOP_CORE_EDGE_UM} um inside the die on every side (least {min(margins):.2f} um)")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--stage", choices=["gpl", "placed"], default="placed")
    parser.add_argument("--top-floorplan")
    args = parser.parse_args()
    if not (args.odb or args.def_file or args.top_floorplan):
        parser.error("give --odb or --def with --settings, or --top-floorplan, or both")
    if (args.odb or args.def_file) and not args.settings:
        parser.error("--odb and --def need --settings")

    report = Report()
    if args.odb or args.def_file:
        block = load(args)
        settings = read_settings(args.settings)
        found = check_macros(block, report)
        check_keepouts(block, found, report, args.stage == "placed")
        check_utilization(block, report)
        check_pins(block, report)
        check_scan(block, report)
        check_layers(block, settings, report)
    if args.top_floorplan:
        check_top(args.top_floorplan, report)
    print(f"check_floorplan: {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
