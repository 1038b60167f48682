#!/usr/bin/env bash
# ============================================================================
# eco_top.sh : the top's ECO rounds, then a shift-mode hold round
# ============================================================================
# Usage: eco_top.sh RESULTS_DIR ROUTE_STAMP ECO_TCL SHIFT_SDC MAKE_COMMAND...
#
# The flow times the functional mode alone, where the scan enable is
# constant: in shift its paths missed hold by up to 4.9 ns, and paths
# between the top's clock domains by up to 0.67 ns (runs 32 and 33).
# One more hold round runs with the shift constraints, in a flow variant of
# its own so that its constraints stand as 5_route.sdc there, and its
# result replaces the ECO's.
set -euo pipefail

results=$1
route_stamp=$2
eco_tcl=$3
shift_sdc=$4
shift 4
scripts=$(dirname "$eco_tcl")

"$scripts/eco.sh" "$results" "$route_stamp" "$eco_tcl" "$@"

variant=shift_hold
work=$(dirname "$results")/$variant
home=$(dirname "$(dirname "$(dirname "$(dirname "$results")")")")
design=$(basename "$(dirname "$results")")
platform=$(basename "$(dirname "$(dirname "$results")")")
rm -rf "$work"
mkdir -p "$work" "$home/logs/$platform/$design/$variant" "$home/reports/$platform/$design/$variant" \
  "$home/objects/$platform/$design/$variant"
cp "$results/5_4_eco.odb" "$work/eco_in.odb"
cp "$shift_sdc" "$work/5_route.sdc"

# Extraction and repair, each in its own session, one corner a session: with
# both loaded, hold read -3.5 ns where it was -0.03 (DAC clocks, run 39)
input=eco_in.odb
for corner in ${H2R_ECO_HOLD_CORNER:-fast}; do
  "$@" FLOW_VARIANT=$variant run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_5_shift_extract_$corner \
    H2R_ECO_IN=$input H2R_ECO_SPEF=shift_$corner.spef
  test -f "$work/shift_$corner.spef"
  "$@" FLOW_VARIANT=$variant CORNERS=$corner run RUN_SCRIPT="$eco_tcl" RUN_LOG_NAME_STEM=5_5_shift_hold_$corner \
    H2R_ECO_IN=$input H2R_ECO_SPEF=shift_$corner.spef H2R_ECO_OUT=shift_hold_$corner.odb H2R_ECO_STEP=hold \
    H2R_SDC="$shift_sdc" H2R_FLOW_EXCEPTIONS="$scripts/shift_flow_exceptions.tcl" H2R_ECO_HOLD_TRUNKS=scan_en
  test -f "$work/shift_hold_$corner.odb"
  input=shift_hold_$corner.odb
done
cp "$work/$input" "$work/eco_out.odb"

cp "$work/eco_out.odb" "$results/5_4_eco_shift.odb"
"$scripts/eco_antenna.sh" "$results" 5_4_eco_shift.odb 5_4_eco.odb "$@"
cp "$results/5_4_eco.odb" "$results/5_route.odb"
