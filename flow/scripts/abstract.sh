#!/usr/bin/env bash
# ============================================================================
# abstract.sh : LEF and one Liberty view per corner of the placed span
# ============================================================================
set -euo pipefail

results=$1
out=$2
shift 2

# Each corner's timing model is written in an OpenROAD session of its own
mkdir -p "$out"
for corner in fast typ slow; do
  "$@" do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$corner
  cp "$results/h2r_span_$corner.lib" "$out/h2r_span_$corner.lib"
done
cp "$results/h2r_span.lef" "$out/h2r_span.lef"
