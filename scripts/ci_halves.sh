#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The function half, the 1.5 GHz layout half and the 1.6 GHz grade's layout
# run side by side, each into its own log, which is printed whole once that
# part ends so that their lines never mix.
mkdir -p build/ci

run_half() {
  local half=$1
  shift
  local start=$SECONDS
  local status=0
  make "$@" > "build/ci/$half.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  printf '%s half: %d min %02d s, exit %d\n' "$half" $((seconds / 60)) $((seconds % 60)) "$status" \
    > "build/ci/$half.time"
  flock build/ci/print.lock bash -c 'echo "==== $1 half"; cat "$2"; cat "$3"' _ "$half" \
    "build/ci/$half.log" "build/ci/$half.time"
  return "$status"
}

run_half function ci-function &
function_job=$!
run_half layout -j2 ci-layout &
layout_job=$!
run_half grade -j2 ci-grade-layout &
grade_job=$!

failed=0
wait "$function_job" || failed=$((failed + 1))
wait "$layout_job" || failed=$((failed + 1))
wait "$grade_job" || failed=$((failed + 1))

echo "==== wall times"
cat build/ci/function.time build/ci/layout.time build/ci/grade.time
echo "parts: $((3 - failed)) passed, $failed failed"
test "$failed" -eq 0
