#!/usr/bin/env bash
# ============================================================================
# antenna_join.sh : diodes joined below the metal that a level cannot see
# ============================================================================
# Usage: antenna_join.sh RESULTS_DIR INPUT_ODB OUTPUT_STEM MAKE_COMMAND...
# Reads INPUT_ODB (in RESULTS_DIR), writes OUTPUT_STEM.odb with the diodes
# of antenna_join.tcl, gives its timing figures after extraction, and hands
# it to the finishing stage as 5_route.odb. The environment says what is
# judged (antenna_join.tcl): H2R_ANTENNA_BLOCK at the top, H2R_JOIN_PORTS
# in the span.
set -euo pipefail

results=$1
input=$2
stem=$3
shift 3
scripts=$(dirname "$0")

rm -f "$results/$stem.odb" "$results/$stem.spef"
"$@" run RUN_SCRIPT="$scripts/antenna_join.tcl" RUN_LOG_NAME_STEM="$stem" \
  H2R_ECO_IN="$input" H2R_ECO_OUT="$stem.odb" H2R_JOIN_STEM="$stem"
test -f "$results/$stem.odb"
"$@" run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM="${stem}_extract" \
  H2R_ECO_IN="$stem.odb" H2R_ECO_SPEF="$stem.spef" H2R_ECO_LABEL="after the antenna join"
test -f "$results/$stem.spef"
cp "$results/$stem.odb" "$results/5_route.odb"
