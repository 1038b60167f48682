#!/usr/bin/env bash
# ============================================================================
# hold_patch.sh : delay cells in front of listed register pins
# ============================================================================
# Usage: hold_patch.sh RESULTS_DIR INPUT_ODB MAKE_COMMAND...
# Reads INPUT_ODB (in RESULTS_DIR), writes 5_7_hold_patch.odb with the
# delay cells of hold_patch.tcl (H2R_HOLD_PATCH, H2R_HOLD_PATCH_CELL in the
# environment), gives its timing figures after extraction, and hands it to
# the finishing stage as 5_route.odb.
set -euo pipefail

results=$1
input=$2
shift 2
scripts=$(dirname "$0")

rm -f "$results/5_7_hold_patch.odb" "$results/5_7_hold_patch.spef"
"$@" run RUN_SCRIPT="$scripts/hold_patch.tcl" RUN_LOG_NAME_STEM=5_7_hold_patch \
  H2R_ECO_IN="$input" H2R_ECO_OUT=5_7_hold_patch.odb
test -f "$results/5_7_hold_patch.odb"
"$@" run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_7_hold_patch_extract \
  H2R_ECO_IN=5_7_hold_patch.odb H2R_ECO_SPEF=5_7_hold_patch.spef H2R_ECO_LABEL="after the hold patch"
test -f "$results/5_7_hold_patch.spef"
cp "$results/5_7_hold_patch.odb" "$results/5_route.odb"
