#!/usr/bin/env bash
# ============================================================================
# antenna_join.sh : diodes joined below a hardened block's metal at the top
# ============================================================================
# Usage: antenna_join.sh RESULTS_DIR MAKE_COMMAND...
# Reads 5_5_antenna.odb (the antenna margin's result), writes
# 5_6_antenna_join.odb with the diodes of antenna_join.tcl, gives its timing
# figures after extraction, and hands it to the finishing stage as
# 5_route.odb.
set -euo pipefail

results=$1
shift
scripts=$(dirname "$0")

rm -f "$results/5_6_antenna_join.odb" "$results/5_6_antenna_join.spef"
"$@" run RUN_SCRIPT="$scripts/antenna_join.tcl" RUN_LOG_NAME_STEM=5_6_antenna_join \
  H2R_ECO_IN=5_5_antenna.odb H2R_ECO_OUT=5_6_antenna_join.odb
test -f "$results/5_6_antenna_join.odb"
"$@" run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_6_antenna_join_extract \
  H2R_ECO_IN=5_6_antenna_join.odb H2R_ECO_SPEF=5_6_antenna_join.spef H2R_ECO_LABEL="after the antenna join"
test -f "$results/5_6_antenna_join.spef"
cp "$results/5_6_antenna_join.odb" "$results/5_route.odb"
