#!/usr/bin/env bash
# ============================================================================
# eco.sh : ECO round on the routed database, as a stage of its own
# ============================================================================
# Usage: eco.sh RESULTS_DIR ROUTE_STAMP ECO_TCL MAKE_COMMAND...
#
# The router's database is kept as 5_3_routed.odb, so that every run of this
# stage starts from the router's result and not from an earlier ECO's: it is
# taken again whenever the route stage has run since.
set -euo pipefail

results=$1
route_stamp=$2
eco_tcl=$3
shift 3

base="$results/eco_base.txt"
if [ ! -f "$base" ] || ! cmp -s "$base" "$route_stamp" || [ ! -f "$results/5_3_routed.odb" ]; then
  cp "$results/5_route.odb" "$results/5_3_routed.odb"
  cp "$route_stamp" "$base"
fi

# The flow's run target pipes the tool into tee: a missing output is the
# failure that shows
rm -f "$results/5_4_eco.odb" "$results/5_3_routed.spef"
"$@" run RUN_SCRIPT="$(dirname "$eco_tcl")/eco_extract.tcl" RUN_LOG_NAME_STEM=5_4_eco_extract \
  H2R_ECO_IN=5_3_routed.odb H2R_ECO_SPEF=5_3_routed.spef
test -f "$results/5_3_routed.spef"

# Each round repairs against the wires that the round before it routed
rounds=${H2R_ECO_ROUNDS:-1}
input=5_3_routed.odb
spef=5_3_routed.spef
# With H2R_ECO_HOLD_CORNER set, hold is repaired in a session of its own
# with that corner alone, after the rest of the round is routed.
# With several corners named, each gets a hold session of its own.
for round in $(seq 1 "$rounds"); do
  steps=all
  if [ -n "${H2R_ECO_HOLD_CORNER:-}" ]; then
    steps="main $(printf ' hold_%s' $H2R_ECO_HOLD_CORNER)"
  fi
  for step in $steps; do
    corners=()
    if [ "${step%%_*}" = hold ]; then
      corners=(CORNERS="${step#hold_}")
    fi
    output=5_4_eco_${round}_$step.odb
    rm -f "$results/$output"
    "$@" "${corners[@]}" run RUN_SCRIPT="$eco_tcl" RUN_LOG_NAME_STEM=5_4_eco_${round}_$step \
      H2R_ECO_IN=$input H2R_ECO_SPEF=$spef H2R_ECO_OUT=$output H2R_ECO_STEP=${step%%_*}
    test -f "$results/$output"
    "$@" run RUN_SCRIPT="$(dirname "$eco_tcl")/eco_extract.tcl" RUN_LOG_NAME_STEM=5_4_eco_result_${round}_$step \
      H2R_ECO_IN=$output H2R_ECO_SPEF=5_4_eco_${round}_$step.spef H2R_ECO_LABEL="after ECO round $round ($step)"
    # A round that leaves the worst setup or recovery slack worse than its
    # input is not taken, and no further round runs: run 40's third round
    # went from -0.345 to -0.746 ns.
    if [ "${step%%_*}" != hold ]; then
      logs=${results/\/results\//\/logs\/}
      before=$(sed -n 's/^eco: routed ([a-z]*): setup \([-0-9.]*\) ns.*/\1/p' "$logs/5_4_eco_${round}_$step.log" | head -1)
      after=$(sed -n 's/^eco: after ECO round [0-9]* ([a-z_]*): setup \([-0-9.]*\) ns.*/\1/p' "$logs/5_4_eco_result_${round}_$step.log" | head -1)
      if [ -z "$before" ] || [ -z "$after" ]; then
        echo "eco.sh: no setup figure in the logs of round $round ($step)" >&2
        exit 1
      fi
      if awk -v b="$before" -v a="$after" 'BEGIN { exit !(a < b - 0.005) }'; then
        echo "eco.sh: round $round ($step) left setup at $after ns against $before ns before it: its input is kept"
        break 2
      fi
    fi
    input=$output
    spef=5_4_eco_${round}_$step.spef
  done
done
# Antennas on the database as read again, as sign-off reads it
"$(dirname "$eco_tcl")/eco_antenna.sh" "$results" "$input" 5_4_eco.odb "$@"
cp "$results/5_4_eco.odb" "$results/5_route.odb"
