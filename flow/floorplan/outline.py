# ============================================================================
# outline.py : the chip's square die and the span column width it allows
# ============================================================================
#
# The specification asks for a square die (requirements, item 7) under the
# die-area goal of signoff/h2r_top.limits.toml. Both plans take their
# outline from here: top_plan.py the die, the core and the strips, and
# span_plan.py the width of the span column, which fills the core's width
# between the AFE strips and the centre channel (specification, sections 7.1
# and 7.2). Nothing here needs OpenROAD, so that the floorplan check can
# derive the top's outline from the span's plan alone.
#
# Run as: python3 outline.py --span-die W H --out floorplan.mk
#   writes the top's DIE_AREA and CORE_AREA for a span of that size, as
#   top_plan.py would, and fails where the span and its halos do not fit.

import argparse
import math
import os
import sys
import tomllib

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48

PAD_DEPTH = 320.0        # seal ring offset, bond pad and pad cell
RING_SPACE = 20.0        # core supply ring between the pads and the core
AFE_STRIP = 40.0         # adc_rx and dac_tx between each span and the core edge, halo included
CENTER = 100.0           # centre channel between the spans, halos included
HALO = 10.0              # keep-out around each span, MACRO_ROW_HALO as well
SPAN_MARGIN_X = 10 * SITE_WIDTH   # span die edge to span core, east and west

LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "h2r_top.limits.toml")


def snap(value, pitch, origin=0.0, mode="nearest"):
    steps = (value - origin) / pitch
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(origin + steps * pitch, 3)


def die_area_goal(path=LIMITS):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        raise SystemExit(f"outline: expected one die_area_um2 goal in {path}, found {len(goals)}")
    return float(goals[0])


def die_side(goal=None):
    """Side of the square die in whole um: the largest square under the goal.
    Width and height are the same number; the height is never derived from
    the goal over the width, which would give a die 1 um taller than wide."""
    goal = die_area_goal() if goal is None else goal
    side = math.floor(math.sqrt(goal))
    if side * side > goal:
        side -= 1
    return float(side)


def core_box(side):
    edge = PAD_DEPTH + RING_SPACE
    return (snap(edge, SITE_WIDTH, mode="up"), snap(edge, ROW_HEIGHT, mode="up"),
            snap(side - edge, SITE_WIDTH, mode="down"), snap(side - edge, ROW_HEIGHT, mode="down"))


def span_die_width(side=None):
    """Widest span die that leaves both AFE strips and the centre channel
    their width in the square core, on the span's track grid."""
    side = die_side() if side is None else side
    x0, _, x1, _ = core_box(side)
    return snap((x1 - x0 - 2 * AFE_STRIP - CENTER) / 2, TRACK_X, mode="down")


def span_core_height_max(side=None, margin_y=ROW_HEIGHT):
    """Tallest span core whose die and halos fit the square core's height."""
    side = die_side() if side is None else side
    _, y0, _, y1 = core_box(side)
    return snap(y1 - y0 - 2 * HALO - 2 * margin_y, ROW_HEIGHT, mode="down")


def top_outline(span_width, span_height, side=None):
    """Die, core and span origins of the top for a span die of this size."""
    side = die_side() if side is None else side
    x0, y0, x1, y1 = core_box(side)
    if span_height + 2 * HALO > y1 - y0:
        raise SystemExit(f"outline: a span of {span_height:.2f} um and its halos do not fit a core "
                         f"{y1 - y0:.2f} um tall in a die of {side:.0f} um")
    if 2 * span_width + 2 * AFE_STRIP + CENTER > x1 - x0 + 1e-6:
        raise SystemExit(f"outline: two spans of {span_width:.2f} um, the strips and the centre do not fit "
                         f"a core {x1 - x0:.2f} um wide")
    span_y = snap(y0 + (y1 - y0 - span_height) / 2, ROW_HEIGHT, y0)
    span_a_x = snap(x0 + AFE_STRIP, SITE_WIDTH, x0)
    span_b_x = snap(x1 - AFE_STRIP - span_width, SITE_WIDTH, x0)
    return {"die": (0.0, 0.0, side, side), "core": (x0, y0, x1, y1),
            "span_y": span_y, "span_a_x": span_a_x, "span_b_x": span_b_x}


def floorplan_mk(outline):
    die, core = outline["die"], outline["core"]
    return (f"export DIE_AREA  = {' '.join(f'{value:.3f}' for value in die)}\n"
            f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--span-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    outline = top_outline(*args.span_die)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("# Generated by outline.py for a span die of "
                     f"{args.span_die[0]:.2f} x {args.span_die[1]:.2f} um\n" + floorplan_mk(outline))
    print(f"outline: die {outline['die'][2]:.0f} x {outline['die'][3]:.0f} um, core "
          f"{outline['core'][2] - outline['core'][0]:.2f} x {outline['core'][3] - outline['core'][1]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
