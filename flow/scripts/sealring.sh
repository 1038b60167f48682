#!/usr/bin/env bash
# ============================================================================
# sealring.sh : the kit's seal ring at the size of the top's die
# ============================================================================
set -euo pipefail

plan=$1
script=$2
out=$3

# The kit's script draws its height argument along x: given 2,686 by 3,078
# it drew a ring 3,078 wide and 2,686 tall across the north pads (run 36)
read -r width height < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["die_um"])' "$plan")
mkdir -p "$(dirname "$out")"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r "$script" -rd width="$height" -rd height="$width" -rd output="$out"
test -s "$out"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -rd gds="$out" -rd width="$width" -rd height="$height" \
  -r "$(dirname "$0")/sealring_check.py"
