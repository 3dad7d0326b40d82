#!/usr/bin/env bash
# usage: tests/cases/model_mux/run.sh OUT none|fixed, from the repository root
set -euo pipefail
out=$1
export MODEL_FIX=$2
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export MODEL_BUILD=$out
mkdir -p "$out"

# arcs of core_out against its earliest and latest arrival
MODEL_CORNER=SS MODEL_LIB=$out/outputs.lib \
  nice openroad -threads 1 -no_init -exit -log $out/outputs.log tests/cases/model_mux/outputs.tcl >/dev/null
echo "== core_out at 0.72 fF, no derates"
grep -E '^(arrival|core_out \(output\))' $out/outputs.log | paste - - | awk '{print $1, $2, $3, $4, $5, $6, $7, $(NF-2)}'
awk '/^model arcs/ {print} /sdf_cond|related_pin/ {print} /cell_(rise|fall)\(/ {print; table = 1} table && /index_|values|^ +"/ {print} /^ *}/ {table = 0}' $out/outputs.log

for mode in full degraded; do
  for corner in SS FF; do
    name=$out/${mode}_$corner
    export MODEL_MODE=$mode MODEL_CORNER=$corner MODEL_OUT=$name MODEL_LIB=$name.lib
    nice openroad -threads 1 -no_init -exit -log $name.flat.log tests/cases/model_mux/flat.tcl >/dev/null
    nice openroad -threads 1 -no_init -exit -log $name.resolve.log tests/cases/model_mux/resolve.tcl >/dev/null
    nice openroad -threads 1 -no_init -exit -log $name.model.log tests/cases/model_mux/model.tcl >/dev/null
    nice sta -no_init -no_splash -exit tests/cases/model_mux/parent.tcl >$name.parent.log 2>&1
    echo "== $mode $corner"
    sed -n '/^group/,$p' $name.parent.log
  done
done
