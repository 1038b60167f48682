# ============================================================================
# span_plan.py : h2r_span column, macros, blockages and pins
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channels import channel_areas, channel_tcl, label_cells  # noqa: E402
from outline import span_core_height_max, span_die_width  # noqa: E402
from plan_common import (ROW_HEIGHT, SITE_WIDTH, TRACK_X, TRACK_Y, cell_area_by_group,  # noqa: E402
                         load_block, macros_by_master, master_area, master_size_um,
                         ports_matching, snap, spread, tcl_list, write, write_json)

# ----------------------------------------------------------------------------
# Column rules
# ----------------------------------------------------------------------------
HALO = 20.0              # keep-out around every SRAM, and the outer (west) side
MIN_STRIP = 150.0        # least routing strip on the inner (east) side (run 33 routed at 150 um)
MOUTH = 20.0             # soft blockage at the ends of the lane and eq channels
CLOCK_INNER = 60.0       # clock and reset pins lie within this of the core's inner edge
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = ROW_HEIGHT
MIN_ROWS_UM = 40.0       # least placeable height of a channel
EQ_MIN_ROWS_UM = 140.0   # the eq channel carries the echo wiring to the strip

# Area budget
TARGET_DENSITY = 0.60    # cells over channel rows, after scan, hold and repair
GROWTH = 1.18            # clock tree and timing repair
HOLD_CELLS_PER_PIN = 1.5
SCAN_FLOP = "sg13g2_sdfrbpq_1"
HOLD_CELL = "sg13g2_dlygate4sd3_1"

SRAM_256X32 = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_512X32 = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_256X16 = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Units by channel, matched on the flattened register names. Synthesis
# leaves gates unnamed, so each channel's share is that of its registers.
CHANNEL_UNITS = [
    ("lane", r"^(g_lane|u_lane|echo_lane|u_tap)"),
    ("eq", r"^(u_tx_encoder|u_echo_ctrl|u_hist|u_eq\.|u_eq_port)"),
]
# With u_eq facing the ctrl channel (R0), eq_port and the transmitter, which
# reads the precoder taps through it, sit there too
# The echo estimate is formed beside the lanes and the host's tap read data
# is taken there, so that 16 and 24 wires cross u_hist and u_tap[1] instead
# of both lane sums and both lanes' read data.
CHANNEL_UNITS_EQ_DOWN = [
    ("lane", r"^(g_lane|u_lane|echo_lane|u_tap|u_echo_ctrl\.(estimate|host_tap_rdata))"),
    ("eq", r"^(u_echo_ctrl|u_hist|u_span_ctrl\.(echo_cycle|symbol_cycle_echo))"),
]

# Channel of each SRAM's pins, for the vote that places the gates
MACRO_CHANNEL = [
    (r"tap", "lane"),
    (r"u_hist", "eq"),
    (r"u_rcbuf", "ctrl"),
]

# Port groups by edge (span A, west of the die's center line). Each group
# lies beside the channel of the unit that registers it, so that no port net
# crosses u_eq. With u_eq turned down (R0) every port faces the ctrl
# channel; with MX the transmitter's ports face the eq channel.
PORT_GROUPS = {
    "west_adc": r"^adc_",
    "west_dac": r"^dac_",
    "east_bus": r"^(reg_|enable$|bist_mode$|irq$|idle$|tx_sync$|xs_req_in$|xs_data_out|xs_ok_out$)",
    "east_payload": r"^(xs_req_out$|xs_data_in|xs_ok_in$)",
    "north": r"^(clk_core|rst_n)$",
    "south": r"^scan_",
}


def tap_index(name):
    match = re.search(r"\[(\d+)\\?\]", name) or re.search(r"tap_?(\d+)", name)
    if match is None:
        raise SystemExit(f"span_plan: no lane index in {name}")
    return int(match.group(1))


def classify_macros(block):
    found = macros_by_master(block)
    roles = {}
    taps = []
    for inst in found.get(SRAM_256X32, []):
        name = inst.getName()
        if "hist" in name:
            roles["hist"] = inst
        elif "tap" in name:
            taps.append(inst)
    # Taps are ordered by the lane index in the wrapper's name
    taps.sort(key=lambda inst: tap_index(inst.getName()))
    for index, inst in enumerate(taps):
        roles[f"tap{index}"] = inst
    for master, role in ((SRAM_512X32, "eq"), (SRAM_256X16, "rcbuf")):
        if len(found.get(master, [])) == 1:
            roles[role] = found[master][0]
    missing = {"tap0", "tap1", "hist", "eq", "rcbuf"} - set(roles)
    if missing:
        names = {master: [inst.getName() for inst in insts] for master, insts in found.items()}
        raise SystemExit(f"span_plan: no macro for {sorted(missing)} among {names}")
    return roles


def hold_pins(block, roles):
    """SRAM input pins that a register or gate drives, one per net and macro."""
    pins = set()
    for inst in roles.values():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() != "SIGNAL":
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if drivers and "tie" in drivers[0].getInst().getMaster().getName():
                continue
            pins.add((inst.getName(), net.getName()))
    return len(pins)


def budget(block, roles, units):
    areas, flops = cell_area_by_group(block, units)
    dbu = block.getDbUnitsPerMicron()
    buffers = 0.0
    flop_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if re.match(r"sg13g2_buf_", master.getName()):
            buffers += area
        if re.match(r"sg13g2_s?df", master.getName()):
            flop_area += area
    logic = sum(areas.values()) - buffers
    scan = flops * master_area(block, SCAN_FLOP) - flop_area
    hold = hold_pins(block, roles) * HOLD_CELLS_PER_PIN * master_area(block, HOLD_CELL)
    total = (logic + scan + hold) * GROWTH
    shares = {name: area / sum(areas.values()) for name, area in areas.items()}
    return {
        "synth_area_um2": round(logic, 1),
        "abc_buffer_area_um2": round(buffers, 1),
        "flops": flops,
        "scan_area_um2": round(scan, 1),
        "hold_area_um2": round(hold, 1),
        "budget_area_um2": round(total, 1),
        "channel_share": {name: round(share, 3) for name, share in shares.items()},
    }


def column(block, roles, area, eq_orient, core_width):
    size = {role: master_size_um(block, inst.getMaster()) for role, inst in roles.items()}
    sram_width = max(width for width, _ in size.values())
    strip = core_width - snap(HALO, SITE_WIDTH) - sram_width
    if strip < MIN_STRIP:
        raise SystemExit(f"span_plan: a core {core_width:.2f} um wide leaves a strip of {strip:.2f} um, "
                         f"under {MIN_STRIP} um")
    rows_needed = area["budget_area_um2"] / TARGET_DENSITY / core_width
    share = area["channel_share"]
    usable = {
        "lane": max(MIN_ROWS_UM, share["lane"] * rows_needed),
        "eq": max(EQ_MIN_ROWS_UM, share["eq"] * rows_needed),
        "ctrl": max(MIN_ROWS_UM, share["other"] * rows_needed),
    }
    channel = {name: snap(height + 2 * HALO, ROW_HEIGHT, mode="up") for name, height in usable.items()}

    # South to north, in core coordinates: pin edges face their channel
    stack = [
        ("rcbuf", "MX"),
        ("ctrl", None),
        ("eq", eq_orient),
        ("eq", None),
        ("hist", "R0"),
        ("gap", None),
        ("tap1", "MX"),
        ("lane", None),
        ("tap0", "R0"),
    ]
    places = {}
    channels = {}
    y = 0.0
    for name, orient in stack:
        if orient is None:
            height = {"gap": snap(HALO, ROW_HEIGHT, mode="up")}.get(name, channel.get(name))
            channels["eq_channel" if name == "eq" else name] = (y, y + height)
            y = snap(y + height, ROW_HEIGHT, mode="up")
            continue
        width, height = size[name]
        places[name] = {"x": snap(HALO, SITE_WIDTH), "y": y, "orient": orient,
                        "width": width, "height": height}
        y = snap(y + height, ROW_HEIGHT, mode="up")
    core_height = y
    return core_height, places, channels, strip


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eq-orient", choices=["MX", "R0"], default="R0")
    args = parser.parse_args()

    database, block = load_block(args.odb)
    roles = classify_macros(block)
    units = CHANNEL_UNITS if args.eq_orient == "MX" else CHANNEL_UNITS_EQ_DOWN
    area = budget(block, roles, units)

    # Gates go with the registers and SRAM pins they connect to. The
    # channels are sized by those shares, and after global placement every
    # cell is brought into its channel, so that no unit is split across an
    # SRAM.
    eq_channel = "eq" if args.eq_orient == "MX" else "ctrl"
    labels = label_cells(block, units, MACRO_CHANNEL + [(r"u_eq\.", eq_channel)], "ctrl")
    labelled = channel_areas(block, labels)
    total = sum(labelled.values())
    area["channel_share"] = {"lane": round(labelled["lane"] / total, 3),
                             "eq": round(labelled["eq"] / total, 3),
                             "other": round(labelled["ctrl"] / total, 3)}
    # The column is as wide as the square die allows (outline.py), and its
    # height follows from the area budget at the target density
    die_width = span_die_width()
    core_width = snap(die_width - 2 * MARGIN_X, SITE_WIDTH, mode="down")
    core_height, places, channels, strip = column(block, roles, area, args.eq_orient, core_width)
    if core_height > span_core_height_max(margin_y=MARGIN_Y) + 1e-6:
        raise SystemExit(f"span_plan: a column {core_height:.2f} um tall does not fit the square die's core "
                         f"(at most {span_core_height_max(margin_y=MARGIN_Y):.2f} um)")
    die_height = snap(core_height + 2 * MARGIN_Y, ROW_HEIGHT, mode="up")
    core_x0, core_y0 = MARGIN_X, MARGIN_Y
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height
    density = round(area["budget_area_um2"] / (core_width * sum(
        high - low - 2 * HALO for name, (low, high) in channels.items() if name in ("lane", "eq_channel", "ctrl"))), 3)
    place_density = round(min(0.70, density + 0.04), 2)

    # Die, core and density for the flow
    write(os.path.join(args.out, "floorplan.mk"), "".join([
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n",
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n",
        f"SPAN_PLACE_DENSITY = {place_density}\n",
    ]))

    # Macros
    lines = ["# Generated by span_plan.py from " + os.path.basename(args.odb), ""]
    for role, place in sorted(places.items(), key=lambda item: item[1]["y"]):
        name = roles[role].getName()
        x, y = core_x0 + place["x"], core_y0 + place["y"]
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}}"
                     f" -orientation {place['orient']} -exact")
    lines.append("")

    # Soft blockages: the inner strip beside every SRAM, so that the wires
    # between channels find it free, and the mouths of the lane and eq
    # channels. The strip's ends in the channels stay open for registers.
    dbu = block.getDbUnitsPerMicron()
    strip_x0 = max(core_x0 + place["x"] + place["width"] for place in places.values())
    boxes = []
    for place in sorted(places.values(), key=lambda item: item["y"]):
        low, high = core_y0 + place["y"], core_y0 + place["y"] + place["height"]
        x0 = core_x0 + place["x"] + place["width"]
        if core_x1 - x0 > strip + HALO:
            continue
        if boxes and abs(boxes[-1][3] - low) < 2 * HALO + ROW_HEIGHT and boxes[-1][0] == x0:
            boxes[-1] = (x0, boxes[-1][1], core_x1, high)
        else:
            boxes.append((x0, low, core_x1, high))
    for name in ("lane", "eq_channel"):
        low, high = channels[name]
        boxes.append((core_x0, core_y0 + low, core_x0 + MOUTH, core_y0 + high))
        boxes.append((strip_x0 - MOUTH, core_y0 + low, strip_x0, core_y0 + high))
    lines.append("set block [ord::get_db_block]")
    for x0, y0, x1, y1 in boxes:
        corners = " ".join(str(int(round(value * dbu))) for value in (x0, y0, x1, y1))
        lines.append(f"[odb::dbBlockage_create $block {corners}] setSoft")
    lines.append("")

    write(os.path.join(args.out, "macros.tcl"), "\n".join(lines) + "\n")

    # Rows beside the SRAMs in the inner strip, which cut_rows.tcl removes
    strips = [box for box in boxes if box[2] == core_x1]
    lines = ["# Generated by span_plan.py from " + os.path.basename(args.odb), "",
             "set strip_boxes {"]
    for box in strips:
        lines.append("  {" + " ".join(str(int(round(value * dbu))) for value in box) + "}")
    lines.append("}")
    write(os.path.join(args.out, "strip_rows.tcl"), "\n".join(lines) + "\n")

    # Halos are hard blockages, so that global placement keeps out of them
    # too. They come after macro placement, which fails on blocked area.
    lines = ["# Generated by span_plan.py from " + os.path.basename(args.odb), "",
             "set block [ord::get_db_block]"]
    halos = []
    for place in places.values():
        x0 = max(core_x0, core_x0 + place["x"] - HALO)
        y0 = max(core_y0, core_y0 + place["y"] - HALO)
        x1 = min(core_x1, core_x0 + place["x"] + place["width"] + HALO)
        y1 = min(core_y1, core_y0 + place["y"] + place["height"] + HALO)
        halos.append((x0, y0, x1, y1))
        corners = " ".join(str(int(round(value * dbu))) for value in (x0, y0, x1, y1))
        lines.append(f"odb::dbBlockage_create $block {corners}")
    write(os.path.join(args.out, "halos.tcl"), "\n".join(lines) + "\n")

    # Placeable box of each channel, between its halos and across the strip.
    # A cell that global placement leaves beside an SRAM keeps its x, so that
    # cells from the strip beside the SRAMs land in the strip's part of their
    # channel. Clamped to the SRAM width instead, 1,023 lane cells were piled
    # at its edge in run 51, and global route overflowed there.
    fences = {}
    for channel, key in (("lane", "lane"), ("eq", "eq_channel"), ("ctrl", "ctrl")):
        low, high = channels[key]
        fences[channel] = (core_x0 + MOUTH, core_y0 + low + HALO, core_x1, core_y0 + high - HALO)
    write(os.path.join(args.out, "channels.tcl"), channel_tcl(block, labels, fences, os.path.basename(args.odb)))

    # Pins, each group inside the height of the channel that uses it
    groups = {key: [name for name in ports_matching(block, pattern)] for key, pattern in PORT_GROUPS.items()}
    ctrl_low, ctrl_high = channels["ctrl"]
    eq_low, eq_high = channels["eq_channel"]
    pins = ["# Generated by span_plan.py from " + os.path.basename(args.odb), ""]

    def edge(names, side, low, high):
        if side in ("west", "east"):
            positions = spread(len(names), low, high, TRACK_Y)
            x = 0.0 if side == "west" else die_width
            for name, y in zip(names, positions):
                pins.append(f"place_pin -pin_name {{{name}}} -layer Metal3 -location {{{x:.3f} {y:.3f}}}"
                            " -pin_size {0.8 0.3} -force_to_die_boundary")
        else:
            positions = spread(len(names), low, high, TRACK_X)
            y = die_height if side == "north" else 0.0
            for name, x in zip(names, positions):
                pins.append(f"place_pin -pin_name {{{name}}} -layer Metal2 -location {{{x:.3f} {y:.3f}}}"
                            " -pin_size {0.3 0.8} -force_to_die_boundary")

    if args.eq_orient == "MX":
        edge(groups["west_adc"], "west", core_y0 + ctrl_low + HALO, core_y0 + ctrl_high - HALO)
        edge(groups["west_dac"], "west", core_y0 + eq_low + HALO, core_y0 + eq_high - HALO)
        edge(groups["east_bus"], "east", core_y0 + ctrl_low + HALO, core_y0 + ctrl_high - HALO)
        edge(groups["east_payload"], "east", core_y0 + eq_low + HALO, core_y0 + eq_high - HALO)
    else:
        edge(groups["west_adc"] + groups["west_dac"], "west", core_y0 + ctrl_low + HALO, core_y0 + ctrl_high - HALO)
        edge(groups["east_bus"] + groups["east_payload"], "east",
             core_y0 + ctrl_low + HALO, core_y0 + ctrl_high - HALO)
    # The clock and reset enter over the inner strip, within CLOCK_INNER of
    # the inner corner, next to the die's center line
    edge(groups["north"], "north", max(strip_x0, core_x1 - CLOCK_INNER), core_x1)
    rcbuf_right = core_x0 + places["rcbuf"]["x"] + places["rcbuf"]["width"]
    edge(groups["south"], "south", rcbuf_right + HALO, rcbuf_right + HALO + 40.0)
    placed = sum(len(names) for names in groups.values())
    if placed != len(list(block.getBTerms())):
        others = sorted(set(bterm.getName() for bterm in block.getBTerms()) - set(sum(groups.values(), [])))
        raise SystemExit(f"span_plan: ports without an edge: {tcl_list(others)}")
    write(os.path.join(args.out, "pins.tcl"), "\n".join(pins) + "\n")

    # Record for the floorplan check and the specification
    write_json(os.path.join(args.out, "plan.json"), {
        "die_um": [die_width, die_height],
        "core_um": [core_x0, core_y0, core_x1, core_y1],
        "halo_um": HALO,
        "strip_um": round(strip, 3),
        "target_density": TARGET_DENSITY,
        "channel_density": density,
        "place_density": place_density,
        "area": area,
        "channels_um": {name: [round(core_y0 + low, 3), round(core_y0 + high, 3)]
                        for name, (low, high) in channels.items()},
        "macros": {role: {"name": roles[role].getName(), "master": roles[role].getMaster().getName(),
                          "x": round(core_x0 + place["x"], 3), "y": round(core_y0 + place["y"], 3),
                          "orient": place["orient"]} for role, place in places.items()},
        "pins": {key: names for key, names in groups.items()},
        "soft_blockages_um": [list(box) for box in boxes],
        "strip_boxes_um": [list(box) for box in strips],
        "halo_blockages_um": [list(box) for box in halos],
        "channel_boxes_um": {channel: [round(value, 3) for value in box] for channel, box in fences.items()},
        "channel_area_um2": {channel: round(labelled[channel], 1) for channel in sorted(labelled)},
    })
    print(f"span_plan: die {die_width:.2f} x {die_height:.2f} um, channel density {density}, "
          f"place density {place_density}, budget {area['budget_area_um2']:.0f} um2")


if __name__ == "__main__":
    main()
