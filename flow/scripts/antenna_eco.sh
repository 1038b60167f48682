#!/usr/bin/env bash
# ============================================================================
# antenna_eco.sh : ECO round after the antenna diodes, if needed
# ============================================================================
# Usage: antenna_eco.sh RESULTS_DIR ECO_TCL MAKE_COMMAND...
# The diodes' nets are routed again, and on span run 47 two of them came
# out over the 300 fF limit. When the extraction of 5_5_antenna.odb shows a
# miss of setup, hold, slew or capacitance, one more ECO round runs on it
# (eco.tcl, as the ECO stage runs it), then the diodes again on the nets
# that the round routed. The result goes to the finishing stage as
# 5_route.odb.
set -euo pipefail

results=$1
eco_tcl=$2
shift 2
scripts=$(dirname "$0")
logs=${results/\/results\//\/logs\/}

figures() {
  sed -n "s/^eco: $1: setup \([-0-9.]*\) ns (TNS [-0-9.]*), hold \([-0-9.]*\) ns, slew \([0-9]*\), capacitance \([0-9]*\)\$/\1 \2 \3 \4/p" "$2" | head -1
}

before=$(figures 'after the antenna margin' "$logs/5_5_antenna_extract.log")
if [ -z "$before" ]; then
  echo "antenna_eco.sh: no figures in $logs/5_5_antenna_extract.log" >&2
  exit 1
fi

input=5_5_antenna.odb
if awk -v b="$before" 'BEGIN { split(b, x, " "); exit !(x[1] < 0 || x[2] < 0 || x[3] > 0 || x[4] > 0) }'; then
  echo "antenna_eco.sh: setup, hold, slew and capacitance at $before after the diodes: one ECO round"
  rm -f "$results/5_6_eco_4_all.odb" "$results/5_6_antenna.odb" "$results/5_6_antenna.spef"
  "$@" run RUN_SCRIPT="$eco_tcl" RUN_LOG_NAME_STEM=5_6_antenna_eco \
    H2R_ECO_IN=5_5_antenna.odb H2R_ECO_SPEF=5_5_antenna.spef H2R_ECO_OUT=5_6_eco_4_all.odb H2R_ECO_STEP=all
  test -f "$results/5_6_eco_4_all.odb"
  "$@" run RUN_SCRIPT="$scripts/antenna_margin.tcl" RUN_LOG_NAME_STEM=5_6_antenna_margin \
    H2R_ECO_IN=5_6_eco_4_all.odb H2R_ECO_OUT=5_6_antenna.odb
  test -f "$results/5_6_antenna.odb"
  "$@" run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_6_antenna_extract \
    H2R_ECO_IN=5_6_antenna.odb H2R_ECO_SPEF=5_6_antenna.spef H2R_ECO_LABEL="after the antenna ECO round"
  test -f "$results/5_6_antenna.spef"
  input=5_6_antenna.odb
fi
cp "$results/$input" "$results/5_6_antenna_eco.odb"
cp "$results/$input" "$results/5_route.odb"
