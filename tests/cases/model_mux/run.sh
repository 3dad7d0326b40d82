#!/usr/bin/env bash
# usage: tests/cases/model_mux/run.sh OUT none|fixed, from the repository root
set -euo pipefail
out=$1
export MODEL_FIX=$2
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export MODEL_BUILD=$out
mkdir -p "$out"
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
