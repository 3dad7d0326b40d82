#!/usr/bin/env bash
# usage: scripts/check_model.sh [mode_corner ...], from the repository root
# TIMING_MODEL_DIR holds tru_MODE_CORNER.lib, and TIMING_MODEL_SPEF the
# parasitics of TIMING_MODEL_DB.
set -uo pipefail
cd "$(dirname "$0")/.."

model_dir=${TIMING_MODEL_DIR:-build/tru/handoff}
spef=${TIMING_MODEL_SPEF:-$model_dir/tru_ss.spef}
database=${TIMING_MODEL_DB:-build/tru/final.odb}
out=${TIMING_MODEL_OUT:-build/tru/check_model}
cases=${*:-full_ss full_ff degraded_ss degraded_ff}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

for file in "$database" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL model: $file not found"
    exit 1
  fi
done

# flat block, one session a mode and corner
# The figures are kept with the content key of their inputs and made again
# only when that changes.
jobs=${TIMING_MODEL_JOBS:-2}
key=$( (sha256sum "$database" "$spef" | cut -c1-64; cat constraints/functional.tcl scripts/model_flat.tcl scripts/port_groups.tcl) | sha256sum | cut -c1-16)
for name in $cases; do
  mode=${name%_*}
  corner=$(echo "${name#*_}" | tr a-z A-Z)
  flat=$out/flat_$name
  if [ "$(cat "$flat.key" 2>/dev/null)" = "$key" ] && [ -s "$flat.slack" ] && [ -s "$flat.reference" ]; then
    continue
  fi
  rm -f "$flat.key" "$flat.slack" "$flat.reference"
  MODEL_DB=$database MODEL_SPEF=$spef MODEL_MODE=$mode MODEL_CORNER=$corner MODEL_FLAT=$flat \
    timeout 1800 openroad -threads 1 -no_init -exit -log "$flat.log" scripts/model_flat.tcl >/dev/null 2>&1 &
  if [ "$(jobs -r | wc -l)" -ge "$jobs" ]; then
    wait -n
  fi
done
wait
for name in $cases; do
  flat=$out/flat_$name
  if [ ! -s "$flat.slack" ] || [ ! -s "$flat.reference" ]; then
    echo "FAIL model $name: no flat figures, see $flat.log"
    exit 1
  fi
  echo "$key" >"$flat.key"
done

# parent with the model, against the flat figures
status=0
for name in $cases; do
  mode=${name%_*}
  corner=$(echo "${name#*_}" | tr a-z A-Z)
  MODEL_MODE=$mode MODEL_CORNER=$corner MODEL_FLAT=$out/flat_$name MODEL_LIB=$model_dir/tru_$name.lib \
    timeout 600 sta -no_init -no_splash -exit scripts/check_model.tcl >"$out/parent_$name.log" 2>&1
  result=$?
  cat "$out/parent_$name.log"
  if [ $result -ne 0 ] || ! grep -q "^PASS model $mode $corner" "$out/parent_$name.log"; then
    status=1
  fi
done
exit $status
