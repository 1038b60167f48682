# ============================================================================
# top_plan.py : h2r_top die, span placement and pad ring
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from outline import HALO, die_area_goal, die_side, top_outline  # noqa: E402
from plan_common import ROW_HEIGHT, load_block, master_size_um, write, write_json  # noqa: E402

# Keep-out above and below each span, as H2R_ROW_HALO_Y in the top's
# config: nets between the centre channel and a span's AFE strip go round
# the span through the gaps above and below it, and their buffers and
# diodes need rows there (flow/scripts/cut_rows_top.tcl)
HALO_Y = 3.0

# ----------------------------------------------------------------------------
# Die rules
# ----------------------------------------------------------------------------
# The die is the square of outline.py: its side is the largest whole um
# whose square lies under the specification's die-area goal, and width and
# height are that one number. The spans fill the core's width between the
# AFE strips and the centre channel (span_plan.py takes its width from the
# same module), and the units that used to sit north and south of the spans
# go to the ends of the centre channel.
BOND_GAP = 6.0           # signal bond pad to pad cell, stub on Metal2 to Metal5


# Pads by side, in the platform's order: north and south left to right, east
# and west bottom to top. Supplies sit between signal groups, so that no two
# supply pads abut.
PADS = {
    "north": ["iovdd_north", "vdd_north", "clk_conv", "clk_core", "rst_n", "clk_ring",
              "vss_north", "iovss_north"],
    "west": ["vss_west", "iovss_west", "dac_a_clk", "dac_a_frame", "dac_a_data3", "dac_a_data2",
             "dac_a_data1", "dac_a_data0", "adc_a_frame", "adc_a_data3", "adc_a_data2", "adc_a_data1",
             "adc_a_data0", "iovdd_west", "vdd_west"],
    "east": ["vss_east", "iovss_east", "dac_b_clk", "dac_b_frame", "dac_b_data3", "dac_b_data2",
             "dac_b_data1", "dac_b_data0", "adc_b_frame", "adc_b_data3", "adc_b_data2", "adc_b_data1",
             "adc_b_data0", "iovdd_east", "vdd_east"],
    "south": ["vdd_south0", "vss_south0", "scan_in0", "scan_out0", "ring_in_data", "ring_in_frame",
              "iovdd_south", "scan_en", "scan_mode", "iovss_south", "ring_irq", "ring_out_data",
              "ring_out_frame", "scan_in1", "scan_out1", "vss_south1", "vdd_south1"],
}
ROWS = {"north": "IO_NORTH", "south": "IO_SOUTH", "east": "IO_EAST", "west": "IO_WEST"}
SUPPLY = re.compile(r"^(io)?v(dd|ss)_")


def find_pads(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        match = re.search(r"u_pad_(\w+)$", inst.getName())
        if match:
            found[match.group(1)] = inst.getName()
    wanted = {name for names in PADS.values() for name in names}
    missing = sorted(wanted - set(found))
    extra = sorted(set(found) - wanted)
    if missing or extra:
        raise SystemExit(f"top_plan: pads missing {missing}, not in the plan {extra}")
    return found


def bond_pads(pads):
    signals = [pads[name] for names in PADS.values() for name in names if not SUPPLY.match(name)]
    supplies = [pads[name] for names in PADS.values() for name in names if SUPPLY.match(name)]
    lines = [
        "# Bond pads",
        "#",
        "# Supply bond pads abut their pad cells and join them on every layer.",
        "# Signal bond pads sit bond_gap further out and are joined by fill on",
        "# Metal2 to Metal5 alone, so that no signal net reaches TopMetal1 or",
        "# TopMetal2 outside the bond pad. The gap must be at least 5 um, the",
        "# TopMetal2 space between wide lines (TM2.bR).",
        f"set bond_gap {BOND_GAP}",
        "set supply_y [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]",
        "set signal_y [expr { -1.0 * ($::env(IO_BONDPAD_SIZE) + $bond_gap) }]",
        "place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset \"5.0 $supply_y\" {",
    ]
    lines += [f"  {name}" for name in supplies]
    lines += ["}", "place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset \"5.0 $signal_y\" {"]
    lines += [f"  {name}" for name in signals]
    lines += [
        "}",
        "",
        "# Fill, stubs and ports",
        "#",
        "# Each port is placed in its gap rather than on the bond pad's TopMetal2,",
        "# on Metal5 (east, west) or Metal4 (north, south), with a wire of that",
        "# layer from the pad pin into the bond pad. The wire lies inside the fill",
        "# and gives the extraction a net to read. OpenRCX stops (ODB-0391,",
        "# ODB-0420) on a port inside an instance pin, and the bond pad's pin",
        "# covers the whole pad.",
        "set block [ord::get_db_block]",
        "set tech  [ord::get_db_tech]",
        "set stub_reach [ord::microns_to_dbu 1.5]",
        "",
        "foreach pad_name {",
    ]
    lines += [f"  {{{name}}}" for name in signals]
    lines += [
        "} {",
        "  set pad_term [[$block findInst $pad_name] findITerm pad]",
        "  set net [$pad_term getNet]",
        "  set bond [$block findInst IO_BOND_$pad_name]",
        "  if { $bond eq \"NULL\" || [llength [$net getBTerms]] != 1 } {",
        "    error \"pads: $pad_name has no bond pad or not one port\"",
        "  }",
        "",
        "  # place_bondpad joins a bond pad to the net, and marks the net special",
        "  # so that the router leaves it, only where the bond pad touches the pad",
        "  # pin. Both are done here for the signal pads.",
        "  [$bond findITerm pad] connect $net",
        "  $net setSpecial",
        "  set bond_box [$bond getBBox]",
        "  set pin_box [$pad_term getBBox]",
        "  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]",
        "  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]",
        "",
        "  # Gap between pad pin and bond pad",
        "  if { [$pin_box dx] > [$pin_box dy] } {",
        "    set layer [$tech findLayer Metal4]",
        "    set gap_x0 [$pin_box xMin]",
        "    set gap_x1 [$pin_box xMax]",
        "    if { [$bond_box yMax] <= [$pin_box yMin] } {",
        "      set gap_y0 [$bond_box yMax]",
        "      set gap_y1 [$pin_box yMin]",
        "      set end_y [expr { [$bond_box yMax] - $stub_reach }]",
        "    } else {",
        "      set gap_y0 [$pin_box yMax]",
        "      set gap_y1 [$bond_box yMin]",
        "      set end_y [expr { [$bond_box yMin] + $stub_reach }]",
        "    }",
        "    set end_x $pin_x",
        "  } else {",
        "    set layer [$tech findLayer Metal5]",
        "    set gap_y0 [$pin_box yMin]",
        "    set gap_y1 [$pin_box yMax]",
        "    if { [$bond_box xMax] <= [$pin_box xMin] } {",
        "      set gap_x0 [$bond_box xMax]",
        "      set gap_x1 [$pin_box xMin]",
        "      set end_x [expr { [$bond_box xMax] - $stub_reach }]",
        "    } else {",
        "      set gap_x0 [$pin_box xMax]",
        "      set gap_x1 [$bond_box xMin]",
        "      set end_x [expr { [$bond_box xMin] + $stub_reach }]",
        "    }",
        "    set end_y $pin_y",
        "  }",
        "  if { $gap_x1 - $gap_x0 <= 0 || $gap_y1 - $gap_y0 <= 0 } {",
        "    error \"pads: $pad_name has no gap to its bond pad\"",
        "  }",
        "",
        "  # Fill on Metal2 to Metal5",
        "  set fill [odb::dbSWire_create $net ROUTED]",
        "  foreach name {Metal2 Metal3 Metal4 Metal5} {",
        "    odb::dbSBox_create $fill [$tech findLayer $name] $gap_x0 $gap_y0 $gap_x1 $gap_y1 NONE",
        "  }",
        "",
        "  # Stub for extraction",
        "  set encoder [odb::dbWireEncoder]",
        "  $encoder begin [odb::dbWire_create $net]",
        "  $encoder newPath $layer FIXED",
        "  $encoder addPoint $pin_x $pin_y",
        "  $encoder addPoint [expr { ($gap_x0 + $gap_x1) / 2 }] [expr { ($gap_y0 + $gap_y1) / 2 }]",
        "  $encoder addPoint $end_x $end_y",
        "  $encoder end",
        "",
        "  # Port in the gap",
        "  set port [lindex [$net getBTerms] 0]",
        "  foreach pin [$port getBPins] {",
        "    odb::dbBPin_destroy $pin",
        "  }",
        "  set pin [odb::dbBPin_create $port]",
        "  $pin setPlacementStatus FIRM",
        "  odb::dbBox_create $pin $layer $gap_x0 $gap_y0 $gap_x1 $gap_y1",
        "}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database, block = load_block(args.odb)
    spans = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "h2r_span"),
                   key=lambda inst: inst.getName())
    if [inst.getName()[-1] for inst in spans] != ["a", "b"]:
        raise SystemExit(f"top_plan: wanted u_span_a and u_span_b, found {[inst.getName() for inst in spans]}")
    span_width, span_height = master_size_um(block, spans[0].getMaster())

    goal = die_area_goal()
    outline = top_outline(span_width, span_height)
    _, _, die_width, die_height = outline["die"]
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    if die_width != die_height or die_width * die_height > goal:
        raise SystemExit(f"top_plan: die {die_width} x {die_height} um is not square under {goal:.4g} um2")

    # Spans: A west in R0, B east mirrored about the vertical axis
    span_y = outline["span_y"]
    span_a_x = outline["span_a_x"]
    span_b_x = outline["span_b_x"]
    places = {spans[0].getName(): (span_a_x, span_y, "R0"), spans[1].getName(): (span_b_x, span_y, "MY")}

    write(os.path.join(args.out, "floorplan.mk"), "".join([
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n",
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n",
    ]))

    lines = ["# Generated by top_plan.py from " + os.path.basename(args.odb), ""]
    for name, (x, y, orient) in places.items():
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
    write(os.path.join(args.out, "macros.tcl"), "\n".join(lines) + "\n")

    dbu = block.getDbUnitsPerMicron()
    lines = ["# Generated by top_plan.py from " + os.path.basename(args.odb), "",
             "set block [ord::get_db_block]"]
    for name, (x, y, orient) in places.items():
        corners = [max(core_x0, x - HALO), max(core_y0, y - HALO_Y),
                   min(core_x1, x + span_width + HALO), min(core_y1, y + span_height + HALO_Y)]
        lines.append("odb::dbBlockage_create $block " + " ".join(str(int(round(value * dbu))) for value in corners))

    write(os.path.join(args.out, "halos.tcl"), "\n".join(lines) + "\n")

    # Converter units in the strips beside their pads
    # Each AFE unit keeps its synchronizers beside its converter registers,
    # and each DAC's reset synchronizer in clk_rst goes with them.
    # Left to the placer they went to the centre channel, and the converter
    # clock's leaves then ran from the strip to the centre (run 36). The
    # placer's own regions diverged here (GPL-0304), so after global
    # placement each cell is moved into its strip.
    strips = {"a": (core_x0, span_y, span_a_x - HALO, span_y + span_height),
              "b": (span_b_x + span_width + HALO, span_y, core_x1, span_y + span_height)}
    lines = ["# Generated by top_plan.py from " + os.path.basename(args.odb), "",
             "set block [ord::get_db_block]"]
    for side, box in strips.items():
        x0, y0, x1, y1 = (int(round(value * dbu)) for value in box)
        lines += ["",
                  "set moved 0",
                  "foreach inst [$block getInsts] {",
                  f"  if {{ ![regexp {{^(u_(adc|dac)_{side}|u_clk_rst\\.u_dac_{side}_reset)\\.}} [$inst getName]] }} {{",
                  "    continue",
                  "  }",
                  "  lassign [$inst getLocation] x y",
                  "  set width [[$inst getMaster] getWidth]",
                  f"  set x [expr {{ min(max($x, {x0}), {x1} - $width) }}]",
                  f"  set y [expr {{ min(max($y, {y0}), {y1} - [[$inst getMaster] getHeight]) }}]",
                  "  $inst setLocation $x $y",
                  "  incr moved",
                  "}",
                  f"puts \"top_plan: $moved cells in the strip of span {side.upper()}\""]

    # Span clock gates and soft resets at the north end of the centre
    # channel, beside the spans' clock and reset pins, which lie within 60 um
    # of each span's inner corner. Left to the placer, the reset registers sat
    # 1.1 to 1.5 mm south of the reset pins (run 36).
    gate_y = int(round((span_y + span_height - ROW_HEIGHT) * dbu))
    reset_y = int(round((span_y + span_height - 4 * ROW_HEIGHT) * dbu))
    gates = {"a": int(round((span_a_x + span_width + HALO) * dbu)),
             "b": int(round((span_b_x - HALO - 10.0) * dbu))}
    for side, x in gates.items():
        lines += ["",
                  f"set gate [$block findInst u_clk_rst.u_span_{side}_gate.u_icg]",
                  "if { $gate eq \"NULL\" } {",
                  f"  error \"top_plan: no clock gate for span {side.upper()}\"",
                  "}",
                  f"$gate setLocation {x} {gate_y}",
                  "set moved 0",
                  "foreach inst [$block getInsts] {",
                  f"  if {{ [string match u_clk_rst.u_span_{side}_reset.* [$inst getName]] }} {{",
                  f"    $inst setLocation {x} {reset_y}",
                  "    incr moved",
                  "  }",
                  "}",
                  "if { $moved == 0 } {",
                  f"  error \"top_plan: no soft reset cells for span {side.upper()}\"",
                  "}"]
    write(os.path.join(args.out, "strips.tcl"), "\n".join(lines) + "\n")

    # Pad ring, after the platform's pad.tcl with every name written out
    pads = find_pads(block)
    lines = ["# Generated by top_plan.py from " + os.path.basename(args.odb), ""]
    lines += [
        "set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]",
        "",
        "add_global_connection -net VDD   -pin_pattern {^vdd$}   -power",
        "add_global_connection -net VSS   -pin_pattern {^vss$}   -ground",
        "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power",
        "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground",
        "",
        "make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)",
        "make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)",
        "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite"
        " -offset $io_offset",
        "",
    ]
    for side_name, names in PADS.items():
        row = ROWS[side_name]
        lines.append(f"place_pads -row {row} \\")
        lines.append("  " + " \\\n  ".join("{" + pads[name] + "}" for name in names))
        lines.append("")
    lines += [
        "place_corners sg13g2_Corner",
        "",
        "set io_fill [regexp -all -inline {\\S+} $::env(IO_FILLER_CELLS)]",
    ]
    for row in ROWS.values():
        lines.append(f"place_io_fill -row {row} {{*}}$io_fill")
    lines += [
        "",
        "connect_by_abutment",
        "",
    ]
    lines += bond_pads(pads)
    lines += [
        "",
        "remove_io_rows",
    ]
    write(os.path.join(args.out, "pads.tcl"), "\n".join(lines) + "\n")

    write_json(os.path.join(args.out, "plan.json"), {
        "die_um": [die_width, die_height],
        "die_area_um2": round(die_width * die_height),
        "die_area_goal_um2": goal,
        "die_side_um": die_side(goal),
        "core_um": [core_x0, core_y0, core_x1, core_y1],
        "span_um": [span_width, span_height],
        "spans": {name: {"x": x, "y": y, "orient": orient} for name, (x, y, orient) in places.items()},
        "pads": PADS,
        "supply_pads": sorted(name for name in pads if SUPPLY.match(name)),
    })
    print(f"top_plan: die {die_width:.0f} x {die_height:.0f} um, core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, "
          f"spans at x {span_a_x:.2f} and {span_b_x:.2f}, y {span_y:.2f}")


if __name__ == "__main__":
    main()
