#!/usr/bin/env python3
# ============================================================================
# antenna_check.py : strict antenna deck on the chip GDS
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

METAL_LIMIT = 200.0
VIA_LIMIT   = 20.0
NOTE_BAND   = 220.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Ratio property that each cumulative rule of the kit's deck compares
METAL_RATIOS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4",
                                 "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
VIA_RATIOS   = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4",
                               "sum_v1_tv1", "sum_v1_tv2"]))

GEOMETRY_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
DIODE_RULES    = [f"Ant.e_{name}" for name in METALS] + [f"Ant.f_{name}" for name in VIAS]

GATPOLY      = (5, 0)
SPAN_CELL    = "h2r_span"
NAME_KEY     = 1


class CheckFailed(Exception):
    pass


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def verdict(passed, text):
    print(f"antenna_check: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def require_file(path, what):
    if not path or not Path(path).is_file():
        raise CheckFailed(f"missing {what}: {path}")


# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------
# The four edits of the strict copy, as Python patterns of their sed script.
# Each must hit exactly one line of the kit's deck, so a new release of the
# deck stops the check instead of running a copy that is no longer strict.
def strict_edits(deck_dir):
    return [
        ("diode flag held at 0", re.compile(r"area\(d\) > 0.16 \? 1 : 0"), lambda m: "0"),
        ("diode layer in each ratio", re.compile(r"\{ var =>"), lambda m: '{ "d" => diode, var =>'),
        ("ratio zero where a diode joins",
         re.compile(r"area\(#\{var\}\)"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
        ("rule values from the kit's folder",
         re.compile(r"^ *script_dir = .*"), lambda m: f"script_dir = '{deck_dir}'"),
    ]


def write_strict_deck(kit_deck, strict_deck):
    require_file(kit_deck, "kit antenna deck")
    lines = Path(kit_deck).read_text().splitlines(keepends=True)
    edits = strict_edits(str(Path(kit_deck).resolve().parent))

    hits = {name: 0 for name, _, _ in edits}
    edited = []
    for line in lines:
        body, ending = (line[:-1], "\n") if line.endswith("\n") else (line, "")
        for name, pattern, replace in edits:
            body, count = pattern.subn(replace, body, count=1)
            hits[name] += count
        edited.append(body + ending)

    for name, count in hits.items():
        print(f"strict deck: {name}: {count} line{'s' if count != 1 else ''}")
    missed = [f"{name} ({count} lines)" for name, count in hits.items() if count != 1]
    if missed:
        raise CheckFailed(f"kit deck {kit_deck} no longer takes the strict edits: " + ", ".join(missed))

    Path(strict_deck).write_text("".join(edited))


# ----------------------------------------------------------------------------
# KLayout run
# ----------------------------------------------------------------------------
def run_deck(args, strict_deck, report, log_path):
    command = [args.klayout, "-b", "-r", str(strict_deck),
               "-rd", f"input={args.gds}", "-rd", f"topcell={args.top_cell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    print("run: " + " ".join(command))
    if Path(report).exists():
        Path(report).unlink()

    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            raise CheckFailed(f"cannot run {args.klayout}")
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"deck ran out of time after {args.timeout} s, log {log_path}")
    elapsed = time.monotonic() - start
    print(f"deck: {elapsed:.0f} s wall time, exit {result.returncode}, log {log_path}")

    text = Path(log_path).read_text(errors="replace")
    if result.returncode != 0:
        raise CheckFailed(f"deck exited {result.returncode}: {last_line(text)}")
    for line in text.splitlines():
        if re.search(r"\bERROR\b|Error|error:", line):
            raise CheckFailed(f"deck logged an error: {line.strip()}")
    if "Executing rule Ant.i" not in text:
        raise CheckFailed("deck log ends before its last rule (Ant.i)")

    # A GDS without gates or metal passes every rule, so an empty read fails
    counts = dict(re.findall(r"(\w+_drw) has (\d+) polygons", text))
    for layer in ("activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw", "metal2_drw"):
        if int(counts.get(layer, 0)) == 0:
            raise CheckFailed(f"deck read no {layer} polygons from {args.gds} ({args.top_cell})")
    print("deck read: " + ", ".join(f"{layer} {int(counts[layer]):,}"
                                    for layer in ("gatpoly_drw", "metal1_drw", "metal2_drw")))
    return elapsed


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1].strip() if lines else "no output"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def expected_categories():
    names = {f"Ant.b_{name}": ("metal", name) for name in METALS}
    names.update({f"Ant.d_{name}": ("via", name) for name in VIAS})
    names.update({name: ("diode", None) for name in DIODE_RULES})
    names.update({name: ("geometry", None) for name in GEOMETRY_RULES})
    return names


def rule_value(description):
    found = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", description.strip())
    return float(found.group(1)) if found else None


def placements(layout, cell_index, top_index, memo):
    """Every transformation of a cell into the top, array members included."""
    if cell_index == top_index:
        return [db.DCplxTrans()]
    if cell_index not in memo:
        transforms = []
        for parent in layout.cell(cell_index).each_parent_inst():
            instance = parent.child_inst()
            for above in placements(layout, parent.parent_cell_index(), top_index, memo):
                for member in instance.cell_inst.each_cplx_trans():
                    transforms.append(above * member.to_itrans(layout.dbu))
        memo[cell_index] = transforms
    return memo[cell_index]


def read_report(report, top_cell, layout):
    require_file(report, "deck report")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except Exception as error:
        raise CheckFailed(f"cannot read {report}: {error}")
    if database.top_cell_name != top_cell:
        raise CheckFailed(f"report is of cell {database.top_cell_name!r}, not {top_cell!r}")

    expected = expected_categories()
    found = {}
    for category in database.each_category():
        name = category.name()
        if name not in expected:
            raise CheckFailed(f"report has a category the check does not know: {name}")
        if any(True for _ in category.each_sub_category()):
            raise CheckFailed(f"category {name} has sub-categories")
        found[name] = category
    missing = sorted(set(expected) - set(found))
    if missing:
        raise CheckFailed("report lacks the categories " + ", ".join(missing))

    for name, (kind, _) in expected.items():
        value = rule_value(found[name].description)
        held = {"metal": METAL_LIMIT, "via": VIA_LIMIT}.get(kind)
        if held is not None and value != held:
            raise CheckFailed(f"{name} of the deck is {value}, the check holds {held:g}")

    markers, memo = [], {}
    top_index = layout.cell(top_cell).cell_index()
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        kind, layer = expected[category]
        shapes, ratios = [], {}
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                ratios[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
            else:
                raise CheckFailed(f"{category} marker has a value the check cannot read: {value.to_s()}")
        if len(shapes) != 1:
            raise CheckFailed(f"{category} marker has {len(shapes)} shapes, one expected")

        ratio_name = {"metal": METAL_RATIOS, "via": VIA_RATIOS}.get(kind, {}).get(layer)
        if ratio_name and ratio_name not in ratios:
            raise CheckFailed(f"{category} marker carries no {ratio_name}")
        ratio = ratios.get(ratio_name) if ratio_name else None
        limit = {"metal": METAL_LIMIT, "via": VIA_LIMIT}.get(kind)

        cell_name = database.cell_by_id(item.cell_id()).name()
        cell = layout.cell(cell_name)
        if cell is None:
            raise CheckFailed(f"report cell {cell_name} is not in the GDS")
        transforms = placements(layout, cell.cell_index(), top_index, memo)
        if not transforms:
            raise CheckFailed(f"report cell {cell_name} is not placed under {top_cell}")
        for placement, transform in enumerate(transforms):
            markers.append({
                "category": category, "kind": kind, "ratio": ratio, "limit": limit,
                "box": transform * shapes[0], "net": (cell_name, placement) + tuple(sorted(
                    (name, value) for name, value in ratios.items() if name.endswith("_ratio"))),
            })
    return markers


# ----------------------------------------------------------------------------
# Cells and nets near a marker
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Instances of each module: {module: {instance: (master, {pin: net text})}}."""
    require_file(path, "netlist")
    text = Path(path).read_text()
    modules = {}
    for module, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        instances = {}
        for master, name, pins in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((\s*\..*?)\);\s*$", body, re.S | re.M):
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                connections[pin] = net.strip()
            instances[unescape(name)] = (master, connections)
        modules[module] = instances
    return modules


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bit_of(connection, bit):
    """Net of one bit of a pin, from MSB-first concatenation ({a, b, c})."""
    text = connection.strip()
    nets = [unescape(part) for part in text.strip("{}").split(",")] if text.startswith("{") else [unescape(text)]
    if bit is None:
        return nets[0] if len(nets) == 1 else None
    if text.startswith("{"):
        return nets[len(nets) - 1 - bit] if bit < len(nets) else None
    return f"{nets[0]}[{bit}]"


def split_pin(pin):
    found = re.fullmatch(r"([^<\[]+)(?:[<\[](\d+)[>\]])?", pin)
    return (found.group(1), int(found.group(2)) if found.group(2) else None) if found else (pin, None)


class Locator:
    LABELS = {(8, 25): (8, 0), (10, 25): (10, 0), (30, 25): (30, 0), (50, 25): (50, 0)}
    STACK  = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]

    def __init__(self, layout, top_cell, top_netlist, span_netlist):
        self.layout = layout
        self.top = layout.cell(top_cell)
        self.gate_layer = layout.find_layer(*GATPOLY)
        self.extracted = {}
        self.netlists = {}
        if top_netlist:
            modules = read_netlist(top_netlist)
            if top_cell not in modules:
                raise CheckFailed(f"netlist {top_netlist} has no module {top_cell}")
            self.netlists["top"] = modules[top_cell]
        if span_netlist:
            modules = read_netlist(span_netlist)
            if SPAN_CELL not in modules:
                raise CheckFailed(f"netlist {span_netlist} has no module {SPAN_CELL}")
            self.netlists["span"] = modules[SPAN_CELL]

    def gate_at(self, point):
        """Instance path (name, cell index, transform into the top) to the GatPoly at a point."""
        if self.gate_layer is None:
            return None
        probe = db.DBox(point, point).enlarged(0.005)
        shapes = self.top.begin_shapes_rec_overlapping(self.gate_layer, probe)
        while not shapes.at_end():
            if shapes.shape().dpolygon.transformed(shapes.dtrans()).inside(point):
                path, transform = [], db.DCplxTrans()
                for element in shapes.path():
                    transform = transform * element.specific_cplx_trans().to_itrans(self.layout.dbu)
                    name = element.inst().property(NAME_KEY)
                    path.append((None if name is None else str(name), element.cell_inst().cell_index, transform))
                return path
            shapes.next()
        return None

    def pin_at(self, cell_index, local):
        """Pin label of the net that the gate's poly belongs to, by extraction of one cell."""
        if cell_index not in self.extracted:
            cell = self.layout.cell(cell_index)
            netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, cell, []))
            layers = {key: netlist.make_layer(self.layout.layer(*key), f"{key[0]}_{key[1]}") for key in self.STACK}
            for lower, upper in zip(self.STACK, self.STACK[1:]):
                netlist.connect(layers[lower], layers[upper])
            for key in self.STACK:
                netlist.connect(layers[key])
            for label, metal in self.LABELS.items():
                netlist.connect(layers[metal], netlist.make_text_layer(self.layout.layer(*label), f"{label[0]}_text"))
            netlist.extract_netlist()
            self.extracted[cell_index] = (netlist, layers[GATPOLY])
        netlist, poly = self.extracted[cell_index]
        net = netlist.probe_net(poly, local)
        return net.name if net is not None and net.name else None

    def describe(self, point):
        # A gate's centre can fall on half a database unit, where a narrow
        # probe finds no shape, so it is snapped to the grid
        dbu = self.layout.dbu
        point = db.DPoint(round(point.x / dbu) * dbu, round(point.y / dbu) * dbu)
        path = self.gate_at(point)
        if not path:
            return "no cell gate at this point"

        # The deepest named instance holds the pin, a standard cell or an SRAM
        named = [index for index, (name, _, _) in enumerate(path) if name is not None]
        if not named:
            return f"gate in cell {self.layout.cell(path[-1][1]).name}"
        last = named[-1]
        names = [path[index][0] for index in named]
        master = self.layout.cell(path[last][1]).name
        text = f"{'/'.join(names)} ({master})"
        if last != len(path) - 1:
            text += f" in its cell {self.layout.cell(path[-1][1]).name}"

        pin = self.pin_at(path[last][1], path[last][2].inverted() * point)
        if not pin:
            return text
        text += f" pin {pin}"

        spans = [index for index in named[:-1] if self.layout.cell(path[index][1]).name == SPAN_CELL]
        level = "span" if spans and len(named) == 2 else "top" if len(named) == 1 else None
        instances = self.netlists.get(level) if level else None
        if instances is None:
            return text
        base, bit = split_pin(pin)
        entry = instances.get(names[-1])
        if entry is None or base not in entry[1]:
            return text + ", not found in the netlist"
        net = bit_of(entry[1][base], bit)
        if net is None:
            return text + ", bit not found in the netlist"
        text += f", net {net}"

        # A span net on a span port continues in the top
        port, port_bit = split_pin(net)
        top = self.netlists.get("top", {}).get(names[0]) if level == "span" else None
        if top and port in top[1]:
            outside = bit_of(top[1][port], port_bit)
            if outside:
                text += f", span port, top net {outside}"
        return text


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def judge(markers, locator, shown):
    counts = {}
    for marker in markers:
        counts[marker["category"]] = counts.get(marker["category"], 0) + 1
    for name in sorted(counts):
        print(f"markers: {name:16} {counts[name]:6,}")
    print(f"markers: {'all':16} {len(markers):6,}")

    unjudged = [marker for marker in markers if marker["ratio"] is None]
    over = [marker for marker in markers if marker["ratio"] is not None and marker["ratio"] > marker["limit"]]
    standing = [marker for marker in markers if marker["ratio"] is not None and marker["ratio"] <= marker["limit"]]

    # Gates of one net carry the same ratios, so the net is told by them
    nets = {}
    for marker in over:
        nets.setdefault(marker["net"], []).append(marker)
    worst = sorted((max(group, key=lambda marker: marker["ratio"] / marker["limit"]) for group in nets.values()),
                   key=lambda marker: marker["ratio"] / marker["limit"], reverse=True)
    gates = {(marker["net"], round(marker["box"].center().x, 3), round(marker["box"].center().y, 3))
             for marker in over}
    band = [marker for marker in worst if marker["kind"] == "metal" and marker["ratio"] <= NOTE_BAND]
    print(f"over the limit: {plural(len(over), 'marker')}, {plural(len(gates), 'gate')}, "
          f"{plural(len(nets), 'net')} ({len(band):,} of them with a metal ratio at or below {NOTE_BAND:g})")

    places = {}
    for marker in unjudged[:shown] + worst[:shown]:
        centre = marker["box"].center()
        if marker["ratio"] is None:
            ratio = "no ratio"
        else:
            levels = sorted({other["category"] for other in nets[marker["net"]]})
            ratio = f"ratio {marker['ratio']:.1f} against {marker['limit']:g}, {plural(len(levels), 'rule')}"
        places[id(marker)] = locator.describe(centre)
        print(f"  {marker['category']:16} {ratio:36} at ({centre.x:.3f}, {centre.y:.3f}) um, "
              f"{places[id(marker)]}")

    if unjudged:
        first = unjudged[0]
        return False, f"{plural(len(unjudged), 'marker')} of rules without a ratio, first {first['category']}"
    if over:
        first = worst[0]
        centre = first["box"].center()
        return False, (f"{plural(len(over), 'marker')} over the limit on {plural(len(nets), 'net')}, "
                       f"worst {first['category']} "
                       f"ratio {first['ratio']:.1f} against {first['limit']:g} at "
                       f"({centre.x:.3f}, {centre.y:.3f}) um, {places[id(first)]}")
    if standing:
        return True, f"{plural(len(standing), 'marker')} at the limit and none over it"
    return True, "no marker"


def main():
    parser = argparse.ArgumentParser(description="strict antenna deck on a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-cell", default="h2r_top")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and report")
    parser.add_argument("--kit-deck", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    parser.add_argument("--top-netlist", help="netlist of the top, to name the net at a marker")
    parser.add_argument("--span-netlist", help="netlist of the span, to name the net at a marker")
    parser.add_argument("--report", help="judge this report of an earlier run instead of running the deck")
    parser.add_argument("--shown", type=int, default=30, help="nets listed")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        require_file(args.gds, "GDS")
        args.gds = str(Path(args.gds).resolve())
        if args.report:
            report = Path(args.report).resolve()
            print(f"report of an earlier run: {report}")
        else:
            strict_deck = out / "strict_antenna.drc"
            report = out / "antenna.lyrdb"
            write_strict_deck(args.kit_deck, strict_deck)
            run_deck(args, strict_deck, report, out / "klayout.log")
        layout = db.Layout()
        layout.read(args.gds)
        if layout.cell(args.top_cell) is None:
            raise CheckFailed(f"GDS {args.gds} has no cell {args.top_cell}")
        markers = read_report(report, args.top_cell, layout)
        locator = Locator(layout, args.top_cell, args.top_netlist, args.span_netlist)
        passed, text = judge(markers, locator, args.shown)
    except CheckFailed as error:
        verdict(False, str(error))
    except Exception as error:
        traceback.print_exc()
        verdict(False, f"crashed: {type(error).__name__}: {error}")
    verdict(passed, text)


if __name__ == "__main__":
    main()
