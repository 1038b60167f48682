#!/usr/bin/env bash
# ============================================================================
# sealring.sh : the kit's seal ring at the size of the top's die
# ============================================================================
set -euo pipefail

plan=$1
script=$2
out=$3

read -r width height < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["die_um"])' "$plan")
mkdir -p "$(dirname "$out")"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r "$script" -rd width="$width" -rd height="$height" -rd output="$out"
test -s "$out"
