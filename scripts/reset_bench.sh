#!/usr/bin/env bash
set -uo pipefail

name=$1
folder=$2
shift 2

mkdir -p "$folder"
log="$folder/$name.log"
start=$(date +%s.%N)
$SIM_COMMAND "$@" tests/scan/reset_state_tb.sv $SIM_TOP reset_state_tb > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" = 0 ] && grep -q "^RESET PASS" "$log"; then
  printf 'reset state of the %s: pass in %.1f s, %s\n' "$name" "$seconds" "$(grep '^RESET PASS' "$log" | cut -d' ' -f3-)"
  exit 0
fi
printf 'reset state of the %s: FAIL (exit %s) in %.1f s\n' "$name" "$status" "$seconds"
grep -v -e '^\S*: warning' "$log" | tail -n 12
exit 1
