#!/usr/bin/env bash
# ============================================================================
# place.sh : resize, detailed placement and setup repair
# ============================================================================
set -euo pipefail

results=$1
shift

# The placed database is the one after setup repair, so that placement
# figures and the clock tree both start from repaired logic.
"$@" do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
"$@" do-3_6_place_repair_timing
cp "$results/3_6_place_repair_timing.odb" "$results/3_place.odb"
