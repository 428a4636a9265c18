#!/usr/bin/env bash
# Checks at every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  echo "ci: start $name ($(date +%H:%M:%S))"
  if "$@"; then
    echo "ci: pass $name ($(date +%H:%M:%S))"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name ($(date +%H:%M:%S))"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

mkdir -p build/ci
rm -f build/ci/*.status

# Start the bench and mutants of both revisions beside the flow, on their own cores
echo "ci: start function checks in the background"
( make --no-print-directory function SIGNOFF_JOBS=6 > build/ci/function.log 2>&1; echo $? > build/ci/function.status
  make --no-print-directory eco-function SIGNOFF_JOBS=6 > build/ci/eco_function.log 2>&1; echo $? > build/ci/eco_function.status ) &
function_pid=$!

run_step flow-to-global-placement make --no-print-directory place NUM_CORES=8
run_step early make --no-print-directory early SIGNOFF_JOBS=8
run_step check-floorplan make --no-print-directory check-floorplan NUM_CORES=8
run_step check-floorplan-bad make --no-print-directory check-floorplan-bad NUM_CORES=8
run_step scan-shift make --no-print-directory scan-shift
run_step scan-shift-bad make --no-print-directory scan-shift-bad
run_step vt-share make --no-print-directory vt-share
run_step vt-share-bad make --no-print-directory vt-share-bad
run_step xcheck make --no-print-directory xcheck
run_step xcheck-bad make --no-print-directory xcheck-bad
run_step no-path make --no-print-directory no-path
run_step no-path-bad make --no-print-directory no-path-bad
run_step eco-cones-test make --no-print-directory eco-cones-test

echo "ci: waiting for the function checks"
wait "$function_pid"
cat build/ci/function.log
run_step function test "$(cat build/ci/function.status 2>/dev/null)" = 0
cat build/ci/eco_function.log
run_step eco-function test "$(cat build/ci/eco_function.status 2>/dev/null)" = 0

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
