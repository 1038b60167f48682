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

# Setup, hold, slew and capacitance of a round's log line
figures() {
  sed -n "s/^eco: $1: setup \([-0-9.]*\) ns (TNS [-0-9.]*), hold \([-0-9.]*\) ns, slew \([0-9]*\), capacitance \([0-9]*\)\$/\1 \2 \3 \4/p" "$2" | head -1
}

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
    # A round that loses more than 50 ps of setup, or any setup without
    # closing hold, slew or capacitance misses, is not taken, and no further
    # round runs: run 40's third round went from -0.345 to -0.746 ns. Run
    # 44's second round lost 31 ps (-0.421 to -0.452 ns) and closed a hold
    # miss of -0.070 ns and two pins over their capacitance limit.
    if [ "${step%%_*}" != hold ]; then
      logs=${results/\/results\//\/logs\/}
      before=$(figures 'routed ([a-z]*)' "$logs/5_4_eco_${round}_$step.log")
      after=$(figures 'after ECO round [0-9]* ([a-z_]*)' "$logs/5_4_eco_result_${round}_$step.log")
      if [ -z "$before" ] || [ -z "$after" ]; then
        echo "eco.sh: no figures in the logs of round $round ($step)" >&2
        exit 1
      fi
      if ! awk -v b="$before" -v a="$after" 'BEGIN {
             split(b, x, " "); split(a, y, " ")
             closed = (x[2] < 0 && y[2] > x[2]) || y[3] < x[3] || y[4] < x[4]
             exit !(y[1] < x[1] - 0.05 || (y[1] < x[1] - 0.005 && !closed)) }'; then
        :
      else
        echo "eco.sh: round $round ($step) left setup, hold, slew and capacitance at $after against $before before it: its input is kept"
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
