#!/usr/bin/env bash
# every step runs to the end; the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/tru
out=build/signoff-run
mkdir -p "$out"
passed=0
failed=0
failures=""

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: FAIL $name (exit $status, log $out/$name.log)"
    tail -n 20 "$out/$name.log"
  fi
}

# layout
make final BUILD=$build >"$out/flow.log" 2>&1
flow_status=$?
record flow $flow_status
if [ $flow_status -ne 0 ]; then
  echo "signoff: the flow stopped, so nothing else was run"
  exit 1
fi

# hand-off views, which the sign-off compares with the committed ones; each
# timing model is a session of its own, so four run side by side
make -j 4 handoff BUILD=$build >"$out/handoff.log" 2>&1
record handoff $?

# the sign-off command, and beside it the own checks of what it does not
# measure (they only read the build). SIGNOFF_ARGS=--record renews
# runs/signoff.csv, which is then committed; --release applies the release bars
# (the command refuses the two together)
rm -f "$out/signoff.status"
(signoff run signoff/tru.toml -j 8 ${SIGNOFF_ARGS:-} >"$out/signoff.log" 2>&1
 echo $? >"$out/signoff.status") &
signoff_pid=$!

for target in check-floorplan-final check-clocks check-clocks-final scan-shift four-state four-state-netlist lclk-mux lclk-mux-routed bench-netlist check-abstract check-handoff check-model handoff-parent; do
  make $target BUILD=$build >"$out/$target.log" 2>&1
  record $target $?
done

wait $signoff_pid
# a missing status file means the run did not end: that is a failure
record signoff "$(cat "$out/signoff.status" 2>/dev/null || echo 1)"
tail -n 60 "$out/signoff.log"

[ -n "$failures" ] && echo "signoff: failed:$failures"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
