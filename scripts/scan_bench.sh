#!/usr/bin/env bash
set -uo pipefail

test=$1
folder=$2
bench=$3
netlist=$4
part=${5:-}

for file in "$netlist" $part; do
  if [ ! -f "$file" ]; then
    echo "$bench $test: netlist $file is missing"
    exit 1
  fi
done
mkdir -p "$folder"
rm -f "$folder/$test.log"

# netlist snapshots
# the layout stages may rewrite a netlist while the bench runs
cp "$netlist" "$folder/netlist.v"
sources=()
part_copy=""
if [ -n "$part" ]; then
  cp "$part" "$folder/part.v"
  part_copy="$folder/part.v"
  sources+=("$folder/part.v")
fi
sources+=("$folder/netlist.v")
sha256sum "$netlist" $part > "$folder/netlists.txt"

if ! tclsh scripts/scan_chains.tcl "$folder/netlist.v" "$folder" "$bench.dut" $part_copy > "$folder/trace.log" 2>&1; then
  echo "$bench $test: chain trace failed"
  head -n 1 "$folder/trace.log"
  exit 1
fi

start=$(date +%s.%N)
$SIM_COMMAND "+incdir+$folder" "${sources[@]}" tests/scan/scan_sequence.sv "tests/scan/$bench.sv" \
  $SIM_TOP "$bench" "+test=$test" > "$folder/$test.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" = 0 ] && grep -q "^SCAN PASS $test" "$folder/$test.log"; then
  printf '%s %s on %s: pass in %.1f s\n' "$bench" "$test" "$netlist" "$seconds"
  exit 0
fi
printf '%s %s on %s: FAIL (exit %s) in %.1f s\n' "$bench" "$test" "$netlist" "$status" "$seconds"
grep -v -e '^\S*: warning' "$folder/$test.log" | tail -n 12
exit 1
