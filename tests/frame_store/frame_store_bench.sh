#!/usr/bin/env bash
set -uo pipefail

log=$1
frame_store=$2
seed=$3

mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
$SIM_COMMAND "$frame_store" tests/frame_store/frame_store_tb.sv $SIM_TOP frame_store_tb "+seed=$seed" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "FRAME STORE PASS" ]; then
  printf 'frame store bench, seed %s on %s: pass in %.1f s\n' "$seed" "$frame_store" "$seconds"
  grep -e '^pixels ' -e '^bank reads ' "$log" | sed 's/^/  /'
  exit 0
fi
printf 'frame store bench, seed %s on %s: FAIL (exit %s) in %.1f s\n' "$seed" "$frame_store" "$status" "$seconds"
grep -e '^FRAME STORE' "$log" | head -n 12
exit 1
