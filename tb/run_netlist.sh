#!/bin/sh
# usage: tb/run_netlist.sh NETLIST [test ...], from anywhere in the repository
# NETLIST_PLUSARGS are passed to every run.
set -eu
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: $0 NETLIST [test ...]"
netlist=$1
shift
[ -f "$netlist" ] || fail "netlist $netlist not found"
tests="rate_switch"
if [ $# -gt 0 ]; then
  tests="$*"
fi
build=${NETLIST_BUILD:-build/tb_netlist}
kit=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7/verilog/stdcell
rm -rf "$build/kit"
mkdir -p "$build/kit"

# cell models
# As in the scan shift simulation, the LVT cells take their RVT twins' models
# and the scan flops come from scan_cells.v, which update nonblocking.
if grep -Eq '^ +(DFF|SDFL|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$netlist"; then
  fail "the netlist holds a register that scan_cells.v does not model"
fi
models="-v tests/scan_shift/scan_cells.v"
for family in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  file=$kit/asap7sc7p5t_$family.v
  [ -f "$file" ] || fail "kit model $file not found"
  sed -e '/^module SDF/,/^endmodule/d' "$file" >"$build/kit/$family.v"
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$build/kit/$family.v" >"$build/kit/lvt_$family.v"
  models="$models -v $build/kit/$family.v -v $build/kit/lvt_$family.v"
done

# fill and tap cells have no pins
for cell in FILLER FILLERxp5 TAPCELL; do
  for vt in R L; do
    echo "module ${cell}_ASAP7_75t_$vt; endmodule"
  done
done >"$build/kit/physical.v"

timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tru_netlist_tb -Mdir "$build/obj" -CFLAGS -O1 --output-split 4000 \
  $models "$build/kit/physical.v" macros/fakeregfile_128x64.sv "$netlist" \
  tb/tru_tb_pkg.sv tb/tru_ref_model.sv tb/tru_tb.sv tb/tru_netlist_tb.sv \
  >"$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  fail "verilator build, see $build/build.log"
}

# random start state, since some registers have no reset by design
status=0
for test in $tests; do
  start=$(date +%s)
  timeout 1800 "$build/obj/Vtru_netlist_tb" +test=$test +seed=${SEED:-1} +period_ns=1.0 \
    +verilator+rand+reset+2 +verilator+seed+${SEED:-1} ${NETLIST_PLUSARGS:-} >"$build/$test.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1)
  printf '%-12s %5d s  %s\n' "$test" $(($(date +%s) - start)) "${verdict:-no verdict}"
  grep -E '^FIGURE|^LCLK shortest' "$build/$test.log" || true
  grep -m 3 '^LCLK FAIL' "$build/$test.log" || true
  [ "$verdict" = "BENCH PASS" ] || status=1
  grep -q '^LCLK FAIL' "$build/$test.log" && status=1
  grep -q '^LCLK shortest' "$build/$test.log" || status=1
done
exit $status
