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
"$@" run RUN_SCRIPT="$eco_tcl" RUN_LOG_NAME_STEM=5_4_eco \
  H2R_ECO_IN=5_3_routed.odb H2R_ECO_SPEF=5_3_routed.spef H2R_ECO_OUT=5_4_eco.odb
test -f "$results/5_4_eco.odb"
# The ECO's result extracted afresh, for its figures in the log
"$@" run RUN_SCRIPT="$(dirname "$eco_tcl")/eco_extract.tcl" RUN_LOG_NAME_STEM=5_4_eco_result \
  H2R_ECO_IN=5_4_eco.odb H2R_ECO_SPEF=5_4_eco.spef H2R_ECO_LABEL="after the ECO"
cp "$results/5_4_eco.odb" "$results/5_route.odb"
