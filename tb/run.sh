#!/bin/sh
# usage: tb/run.sh [test ...], from the repository root; no argument runs every test
#   HDR_LANES=N   the design and the bench with N header lanes (a copy of the
#                 package is edited, never the source; default: the package's)
#   RTL=DIR       the RTL from another folder, such as an older commit's
#   TB_BUILD=DIR  the build folder (default build/tb, or build/tb_lanesN)
set -e
cd "$(dirname "$0")/.."

rtl=${RTL:-rtl}
lanes=${HDR_LANES:-}
build=${TB_BUILD:-build/tb${lanes:+_lanes$lanes}}
mkdir -p $build
package=$rtl/tru_pkg.sv
if [ -n "$lanes" ]; then
  package=$build/tru_pkg.sv
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+HDR_LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" $rtl/tru_pkg.sv > $package
  grep -Eq "parameter[[:space:]]+int[[:space:]]+HDR_LANES[[:space:]]*=[[:space:]]*$lanes;" $package || {
    echo "bench: HDR_LANES not found in $rtl/tru_pkg.sv" >&2
    exit 1
  }
fi
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
tests="workload latency rate_switch degraded ordering hold tracker containment errors resets reset_min_length apb lanes"
if [ $# -gt 0 ]; then
  tests="$*"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tru_tb -Mdir $build/obj -CFLAGS -O1 --output-split 4000 \
  -v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  -v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -v $kit/asap7sc7p5t_AO_RVT_TT_201020.v \
  -v $kit/asap7sc7p5t_OA_RVT_TT_201020.v \
  $package $(ls $rtl/*.sv | grep -v tru_pkg.sv) \
  macros/fakeregfile_128x64.sv \
  tb/tru_tb_pkg.sv tb/tru_ref_model.sv tb/tru_tb.sv \
  > $build/build.log 2>&1 || { tail -40 $build/build.log; exit 1; }

status=0
for test in $tests; do
  start=$(date +%s.%N)
  $build/obj/Vtru_tb +test=$test +seed=${SEED:-1} +period_ns=1.0 +verilator+quiet > $build/$test.log 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' $build/$test.log | tail -1)
  printf '%-12s %6.2f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' $build/$test.log || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
