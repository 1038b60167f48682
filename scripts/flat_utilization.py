# ============================================================================
# flat_utilization.py : flat core utilization of the chip, both levels
# ============================================================================
#
# Run as: openroad -python -no_splash -exit scripts/flat_utilization.py [--band 52 53]
#     or: ... --span-def DEF --top-def DEF [--lef LEF ...] (reads the kit's LEFs first)

import argparse
import glob
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPAN_DB = os.path.join(ROOT, "build/flow/h2r_span/results/ihp-sg13g2/h2r_span/base/3_place.odb")
TOP_DB = os.path.join(ROOT, "build/flow/h2r_top/results/ihp-sg13g2/h2r_top/base/3_place.odb")
SPAN_MODULE = "h2r_span"
BAND = (52.0, 53.0)

EXCLUDED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "PAD", "COVER", "RING")
EXCLUDED_NAMES = re.compile(r"fill|decap|filler|tap", re.I)


def verdict(passed, text):
    print(f"flat_utilization: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "lef", name)
            for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    return lefs + sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_2P_*_bm_bist.lef")))


def load(db_path, def_path, extra_lefs):
    database = odb.dbDatabase.create()
    if def_path:
        for lef in kit_lefs() + extra_lefs:
            if not os.path.isfile(lef):
                verdict(False, f"missing {lef}")
            odb.read_lef(database, lef)
        if not os.path.isfile(def_path):
            verdict(False, f"missing {def_path}")
        odb.read_def(database.getTech(), def_path)
    else:
        if not os.path.isfile(db_path):
            verdict(False, f"missing {db_path}")
        odb.read_db(database, db_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        verdict(False, f"no block in {def_path or db_path}")
    return chip.getBlock()


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
def kind(master):
    if master.getType().startswith(EXCLUDED_TYPES) or EXCLUDED_NAMES.search(master.getName()):
        return "excluded"
    if master.getName() == SPAN_MODULE:
        return "span"
    if master.isBlock():
        return "sram"
    if master.isCore():
        return "cell"
    return "excluded"


def areas(block):
    dbu2 = float(block.getDbUnitsPerMicron()) ** 2
    totals = {"cell": 0.0, "sram": 0.0, "excluded": 0.0, "span": 0.0}
    counts = {key: 0 for key in totals}
    for inst in block.getInsts():
        master = inst.getMaster()
        key = kind(master)
        totals[key] += master.getWidth() * master.getHeight() / dbu2
        counts[key] += 1
    core = block.getCoreArea()
    totals["core"] = core.dx() * core.dy() / dbu2
    return totals, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--span-db", default=SPAN_DB)
    parser.add_argument("--top-db", default=TOP_DB)
    parser.add_argument("--span-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lef", nargs="*", default=[], help="extra LEFs for the DEFs, such as the span's")
    parser.add_argument("--band", nargs=2, type=float, default=BAND, metavar=("LOW", "HIGH"),
                        help="accepted flat utilization in percent")
    args = parser.parse_args()

    span, span_counts = areas(load(args.span_db, args.span_def, args.lef))
    top, top_counts = areas(load(args.top_db, args.top_def, args.lef))
    spans = top_counts["span"]
    if spans == 0:
        verdict(False, f"no {SPAN_MODULE} instance in the top")
    if top["core"] <= 0:
        verdict(False, "the top has no core area")

    # Terms
    sram = spans * span["sram"] + top["sram"]
    span_cells = spans * span["cell"]
    used = sram + span_cells + top["cell"]
    flat = 100.0 * used / top["core"]

    print(f"{'Term':<40} {'Count':>8} {'Area (um2)':>14}")
    print(f"{'SRAMs, ' + str(spans) + ' spans':<40} {spans * span_counts['sram'] + top_counts['sram']:>8} {sram:>14,.0f}")
    print(f"{'Standard cells, ' + str(spans) + ' spans':<40} {spans * span_counts['cell']:>8} {span_cells:>14,.0f}")
    print(f"{'Standard cells, top':<40} {top_counts['cell']:>8} {top['cell']:>14,.0f}")
    print(f"{'Sum':<40} {'':>8} {used:>14,.0f}")
    print(f"{'Top core area':<40} {'':>8} {top['core']:>14,.0f}")
    print(f"{'Left out, span (each): fill, tap, decap':<40} {span_counts['excluded']:>8} {span['excluded']:>14,.0f}")
    print(f"{'Left out, top: I/O, fill, tap, decap':<40} {top_counts['excluded']:>8} {top['excluded']:>14,.0f}")
    print(f"{'Flat core utilization':<40} {'':>8} {flat:>13.1f}%")

    low, high = sorted(args.band)
    passed = low <= flat <= high
    verdict(passed, f"flat core utilization {flat:.1f}% (band {low:g} to {high:g}%)")


if __name__ == "__main__":
    main()
