#!/usr/bin/env bash
# ============================================================================
# eco_antenna.sh : antenna rounds on a database read afresh
# ============================================================================
# Usage: eco_antenna.sh RESULTS_DIR INPUT_ODB OUTPUT_ODB MAKE_COMMAND...
set -euo pipefail

results=$1
input=$2
final=$3
shift 3
scripts=$(dirname "$0")

# Until a fresh session finds no fault, three tries at most
clean=0
for try in 1 2 3; do
  output=${final%.odb}_antenna_$try.odb
  rm -f "$results/$output" "$results/$output.clean"
  "$@" run RUN_SCRIPT="$scripts/eco_antenna.tcl" RUN_LOG_NAME_STEM=${final%.odb}_antenna_$try \
    H2R_ECO_IN=$input H2R_ECO_OUT=$output
  if [ -f "$results/$output.clean" ]; then
    clean=1
    break
  fi
  test -f "$results/$output"
  input=$output
done
if [ "$clean" = 0 ]; then
  echo "eco_antenna: faults left after three rounds, in $input"
fi

if [ "$input" != "$final" ]; then
  cp "$results/$input" "$results/$final"
fi
