#!/usr/bin/env bash
# ============================================================================
# abstract.sh : LEF and one Liberty view per corner of the span
# ============================================================================
set -euo pipefail

results=$1
out=$2
script=$3
stage=$4
shift 4

# Each corner's timing model is written in an OpenROAD session of its own
mkdir -p "$out"
for corner in fast typ slow; do
  H2R_VIEWS=1 H2R_VIEW_STAGE=$stage "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="views_$corner" CORNERS=$corner
  cp "$results/h2r_span_$corner.lib" "$out/h2r_span_$corner.lib"
done
cp "$results/h2r_span.lef" "$out/h2r_span.lef"
