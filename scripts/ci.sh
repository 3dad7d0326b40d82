#!/usr/bin/env bash
# each step runs to the end; the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: FAIL $name (exit $status, log $out/$name.log)"
    tail -n 30 "$out/$name.log"
  fi
}

# function checks beside the flow
signoff run signoff/tru.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff-function" \
  >"$out/signoff-function.log" 2>&1 &
function_job=$!

bash tests/lclk_mux/run.sh >"$out/lclk-mux.log" 2>&1
record lclk-mux $?

make flow-ci >"$out/flow-ci.log" 2>&1
flow_status=$?
record flow-ci $flow_status

if [ $flow_status -eq 0 ]; then
  signoff run signoff/tru.toml --early build/tru/stitched.odb -j 4 --out "$out/signoff-early" >"$out/signoff-early.log" 2>&1
  record signoff-early $?

  make check-floorplan >"$out/check-floorplan.log" 2>&1
  record check-floorplan $?

  make check-floorplan-fault >"$out/check-floorplan-fault.log" 2>&1
  record check-floorplan-fault $?
else
  for name in signoff-early check-floorplan check-floorplan-fault; do
    echo "ci: not run after the flow failed" >"$out/$name.log"
    record $name 1
  done
fi

wait $function_job
record signoff-function $?
tail -n 40 "$out/signoff-function.log"

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
