#!/usr/bin/env bash
set -uo pipefail

log=$1
lane=$2
seed=$3

mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
$SIM_COMMAND "$lane" tests/lane/lane_tb.sv $SIM_TOP lane_tb "+seed=$seed" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" = 0 ] && grep -q -x 'LANE PASS' "$log" && ! grep -q '^LANE FAIL' "$log"; then
  printf 'lane bench, seed %s on %s: pass in %.1f s (%s)\n' "$seed" "$lane" "$seconds" "$(grep -m 1 '^pixels ' "$log")"
  exit 0
fi
printf 'lane bench, seed %s on %s: FAIL (exit %s) in %.1f s\n' "$seed" "$lane" "$status" "$seconds"
grep -e '^LANE' "$log" | head -n 12
exit 1
