#!/bin/bash
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/handoff_parent}
mkdir -p "$out"
export VIEWS=${VIEWS:-$here/../../../views}
status=0
for mode in full degraded shift; do
  for corner in ss ff; do
    echo "$mode $corner"
    MODE=$mode CORNER=$corner timeout 1200 openroad -no_init -no_splash -threads 4 -exit "$here/parent.tcl" \
      > "$out/${mode}_${corner}.log" 2>&1 || status=1
    grep -E "slack|no path|off their|vias onto|Error|FAIL" "$out/${mode}_${corner}.log" | grep -v "^ " || true
  done
done
exit $status
