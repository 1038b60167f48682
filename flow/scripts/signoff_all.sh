#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels to GDS, sign-off on each and the own checks,
#                  each step as soon as what it reads exists
# ============================================================================
# Usage: signoff_all.sh LOG_DIR MAKE_COMMAND...
# Each step is MAKE_COMMAND STEP, with its output in LOG_DIR/STEP.log:
#   signoff-span     the span to its views, then sign-off on the span
#   top-fill         the top to its filled GDS; it starts with signoff-span,
#                    and the flow stages' locks make it wait for the span's
#                    views that signoff-span builds
#   own-scan, own-power-ratio, own-checks, own-antenna
#                    side by side once top-fill has ended
#   own-netlist-runs once own-power-ratio has ended (it runs the bench on
#                    that check's simulation of the final netlists)
#   signoff-top      once signoff-span and top-fill have ended (the top's
#                    sign-off reads the span's report)
#   own-flat-timing  once signoff-top has ended (it reads both levels'
#                    sign-off parasitics)
#   own-pad-load     once signoff-top has ended (it reads the top's slow
#                    sign-off parasitics)
# Every step runs even when an earlier one failed; the script fails when any
# did, and names them.
set -uo pipefail

logs=$1
shift
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc

steps=(signoff-span top-fill own-scan own-power-ratio own-netlist-runs own-checks own-antenna signoff-top
       own-flat-timing own-pad-load)

step() {
  local name=$1
  local start
  start=$(date +%s)
  echo "signoff: $name started $(date -u +%H:%M:%S)"
  "${make_command[@]}" "$name" > "$logs/$name.log" 2>&1
  local rc=$?
  echo "$rc" > "$logs/$name.rc"
  echo "signoff: $name ended with status $rc after $(( $(date +%s) - start )) s ($logs/$name.log)"
  return 0
}

make_command=("$@")

step signoff-span &
span=$!
step top-fill
own=()
for name in own-scan own-checks own-antenna; do
  step "$name" &
  own+=($!)
done
{ step own-power-ratio; step own-netlist-runs; } &
own+=($!)
wait "$span"
step signoff-top
step own-flat-timing &
own+=($!)
step own-pad-load
wait "${own[@]}"

failed=""
for name in "${steps[@]}"; do
  if [ ! -f "$logs/$name.rc" ]; then
    failed="$failed $name(not run)"
  elif [ "$(cat "$logs/$name.rc")" != 0 ]; then
    failed="$failed $name"
  fi
done
for name in "${steps[@]}"; do
  if [ -f "$logs/$name.log" ]; then
    echo "---- $name: last lines"
    tail -3 "$logs/$name.log"
  fi
done
if [ -n "$failed" ]; then
  echo "signoff: failed:$failed"
  exit 1
fi
echo "signoff: every step passed"
