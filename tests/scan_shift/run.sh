#!/bin/sh
# usage: tests/scan_shift/run.sh DATABASE OUTPUT_DIR, from anywhere in the repository
set -eu
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 DATABASE OUTPUT_DIR"
database=$1
out=$2
[ -f "$database" ] || fail "database $database not found"
for tool in openroad verilator timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7/verilog/stdcell
rm -rf "$out/kit" "$out/chains.txt" "$out/coverage.txt" "$out/netlist.v" "$out/sim.log"
mkdir -p "$out/kit"

# netlist and chains
PLATFORM_DIR=$FLOW_HOME/platforms/asap7 BUILD=$out VT_LIST="RVT LVT" SCAN_DB=$database SCAN_OUT=$out \
  timeout 900 openroad -threads 4 -no_init -exit tests/scan_shift/netlist.tcl >"$out/netlist.log" 2>&1 || {
  grep -E '^FAIL|^Error|ERROR' "$out/netlist.log" | head -5
  fail "netlist not written from $database"
}
grep '^chain .* broken' "$out/netlist.log" || true
[ "$(wc -l <"$out/chains.txt")" -eq 16 ] || fail "chains.txt does not list 16 chains"

# the netlist holds LVT cells as well, which behave as their RVT twins, so the
# RVT models are copied under LVT names without their primitives. the scan
# flops come from scan_cells.v instead.
if grep -Eq '^ +(DFF|SDFL|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$out/netlist.v"; then
  fail "the netlist holds a register that scan_cells.v does not model"
fi
models="-v tests/scan_shift/scan_cells.v"
for family in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  file=$kit/asap7sc7p5t_$family.v
  [ -f "$file" ] || fail "kit model $file not found"
  sed -e '/^module SDF/,/^endmodule/d' "$file" >"$out/kit/$family.v"
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/kit/$family.v" >"$out/kit/lvt_$family.v"
  models="$models -v $out/kit/$family.v -v $out/kit/lvt_$family.v"
done

# build
timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --top-module scan_shift_tb -Mdir "$out/obj" -CFLAGS -O1 --output-split 4000 \
  $models macros/fakeregfile_128x64.sv "$out/netlist.v" tests/scan_shift/scan_shift_tb.sv \
  >"$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  fail "verilator build, see $out/build.log"
}

# shift, from a random start state
timeout 1800 "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" \
  +verilator+rand+reset+2 +verilator+seed+5 >"$out/sim.log" 2>&1 || true
grep -E '^chain|^FAIL' "$out/sim.log" || true
grep -q '^SCAN SHIFT PASS' "$out/sim.log" || fail "simulation, see $out/sim.log"

# every scan flop shifted
read -r total missing shared <"$out/coverage.txt" || fail "coverage.txt unreadable"
[ "$missing" -eq 0 ] && [ "$shared" -eq 0 ] ||
  fail "of $total scan flops, $missing are on no chain and $shared on two chains"

echo "SCAN SHIFT PASS: $total scan flops on 16 chains"
