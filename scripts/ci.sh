#!/usr/bin/env bash
set -u
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.rc

# each check runs to its end, and the summary counts the ones that failed
run() {
  local name=$1
  shift
  echo "start $name"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" )
  echo "end $name: exit $(cat "build/ci/$name.rc")"
}

run top_function signoff run signoff/kamchatka.toml --only lock,design,bench,coverage,mutants &
run lane_function signoff run signoff/kamchatka_lane.toml --only lock,design,bench,coverage,mutants &
( run lane_flow make ci-flow && run early make early ) &
run frame_store make frame-store-checks &
run memory_test make memory-test-cases &
run lane_bench make lane-checks &
wait

passed=0
failed=0
for name in top_function lane_function lane_flow early frame_store memory_test lane_bench; do
  code=$(cat "build/ci/$name.rc" 2> /dev/null || echo missing)
  if [ "$code" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== $name failed (exit $code), last lines of build/ci/$name.log"
    tail -n 40 "build/ci/$name.log" 2> /dev/null
  fi
  grep -h "^SIGNOFF" "build/ci/$name.log" 2> /dev/null
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
