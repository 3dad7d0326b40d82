#!/bin/sh
# usage: tests/lclk_mux/run_routed.sh DATABASE SPEF [plusargs], from anywhere in the repository
# The clock switch is cut from the routed database and simulated in Icarus with
# the delays that OpenSTA gives at SS and FF.
set -eu
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 DATABASE SPEF [plusargs]"
database=$1
spef=$2
shift 2
[ -f "$database" ] || fail "database $database not found"
[ -f "$spef" ] || fail "parasitics $spef not found"
for tool in openroad tclsh iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7/verilog/stdcell
out=build/lclk_mux/routed
rm -rf "$out"
mkdir -p "$out/kit"

# netlist of the switch and the delays of the whole design
PLATFORM_DIR=$FLOW_HOME/platforms/asap7 LCLK_DB=$database LCLK_SPEF=$spef LCLK_OUT=$out \
  timeout 1800 openroad -threads 1 -no_init -exit tests/lclk_mux/netlist.tcl >"$out/netlist.log" 2>&1 || {
  grep -E '^FAIL|^Error|ERROR' "$out/netlist.log" | head -5
  fail "switch netlist not written from $database"
}
grep '^clock switch' "$out/netlist.log"
for corner in ss ff; do
  side=max
  [ $corner = ff ] && side=min
  tclsh tests/lclk_mux/sdf_cut.tcl "$out/names.txt" "$out/tru_$corner.sdf" "$out/tru_clocks_$corner.sdf" $side ||
    fail "delays at $corner"
  rm -f "$out/tru_$corner.sdf"
done

# kit models for Icarus
# The delay file is in ps and Icarus reads it in the model's own unit, so the
# models are put on a 1 ps unit. Icarus cannot take an ifnone edge path, which
# only the set and reset flops have. The LVT cells take their RVT twins' models.
models=
for family in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  file=$kit/asap7sc7p5t_$family.v
  [ -f "$file" ] || fail "kit model $file not found"
  sed -E -e 's#^`timescale .*#`timescale 1ps/1fs#' -e '/^\s*ifnone\s*\((posedge|negedge)/d' "$file" >"$out/kit/$family.v"
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/kit/$family.v" >"$out/kit/lvt_$family.v"
  models="$models $out/kit/$family.v $out/kit/lvt_$family.v"
done

iverilog -g2012 -gspecify -ginterconnect -s lclk_mux_tb -s lclk_mux_sdf -o "$out/sim.vvp" \
  tests/lclk_mux/lclk_mux_tb.sv tests/lclk_mux/lclk_mux_sdf.sv "$out/tru_clocks.v" $models \
  >"$out/build.log" 2>&1 || {
  grep -v 'Timing checks are not supported' "$out/build.log" | tail -20
  fail "iverilog build, see $out/build.log"
}

# The phases at the root differ from the input clock's by the rise and fall
# asymmetry of the path (37 ps at SS on the lclk paths of run f8's final
# database), which is allowed up to 50 ps. The tclk path had 50.6 ps at SS in
# run f12 (50.7 ps in run f10, which passed by rounding) and failed there in
# shift mode by 1 ps; with the inverter pairs on the tclk wires it has 36.4 ps
# in run f14. A pulse cut by the switch is far shorter. Arguments come first,
# since the first of two equal plusargs counts.
status=0
for corner in ss ff; do
  timeout 3600 vvp -n "$out/sim.vvp" +sdf="$out/tru_clocks_$corner.sdf" "$@" +distortion_ps=50 \
    >"$out/sim_$corner.log" 2>&1 || true
  echo "$corner:"
  grep -E '^(switches|shortest|longest|FAIL|PASS)' "$out/sim_$corner.log" || true
  grep -q '^PASS' "$out/sim_$corner.log" || status=1
done
[ $status -eq 0 ] || fail "clock switch with routed delays"
echo "PASS: clock switch with routed delays at SS and FF"
