#!/usr/bin/env bash
# ============================================================================
# antenna_margin.sh : antenna diodes with margin on the ECO's database
# ============================================================================
# Usage: antenna_margin.sh RESULTS_DIR MAKE_COMMAND...
# Reads 5_4_eco.odb (the ECO stage's result), writes 5_5_antenna.odb with
# the diodes of antenna_margin.tcl, gives its timing figures after
# extraction, and hands it to the finishing stage as 5_route.odb.
set -euo pipefail

results=$1
shift
scripts=$(dirname "$0")

rm -f "$results/5_5_antenna.odb" "$results/5_5_antenna.spef"
"$@" run RUN_SCRIPT="$scripts/antenna_margin.tcl" RUN_LOG_NAME_STEM=5_5_antenna_margin \
  H2R_ECO_IN=5_4_eco.odb H2R_ECO_OUT=5_5_antenna.odb
test -f "$results/5_5_antenna.odb"
"$@" run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_5_antenna_extract \
  H2R_ECO_IN=5_5_antenna.odb H2R_ECO_SPEF=5_5_antenna.spef H2R_ECO_LABEL="after the antenna margin"
test -f "$results/5_5_antenna.spef"
cp "$results/5_5_antenna.odb" "$results/5_route.odb"
