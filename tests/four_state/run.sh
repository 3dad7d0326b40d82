#!/bin/sh
# usage: [NETLIST_DB=DATABASE] tests/four_state/run.sh OUTPUT_DIR [+skip_reset=core|link|apb], from anywhere in the repository
# with NETLIST_DB the gate netlist of that database stands in for the RTL
set -eu
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL $*"
  echo "FOUR STATE FAIL"
  exit 1
}

[ $# -ge 1 ] || fail "usage: $0 OUTPUT_DIR [+skip_reset=core|link|apb]"
out=$1
shift
database=${NETLIST_DB:-}
tools="iverilog vvp timeout"
if [ -n "$database" ]; then
  tools="$tools openroad"
else
  tools="$tools yosys python3"
fi
for tool in $tools; do
  command -v $tool >/dev/null || fail "$tool not found"
done
platform=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7
kit=$platform/verilog/stdcell
libs=$platform/lib/NLDM
rm -rf "$out"
mkdir -p "$out"

if [ -n "$database" ]; then
  [ -f "$database" ] || fail "database $database not found"

  # netlist
  NETLIST_DB=$database NETLIST_OUT=$out/netlist.v \
    timeout 900 openroad -threads 4 -no_init -exit tests/four_state/netlist.tcl >"$out/netlist.log" 2>&1 || {
    grep -E '^Error|ERROR' "$out/netlist.log" | head -5
    fail "netlist not written from $database"
  }

  # cell models
  # The scan flops come from scan_cells.v, because the kit's UDP flops update at
  # once and, behind a zero-delay clock tree, would take their neighbour's new
  # value. the LVT cells take their RVT twins' models.
  if grep -Eq '^ +(DFF|SDFL|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$out/netlist.v"; then
    fail "the netlist holds a register that scan_cells.v does not model"
  fi
  mkdir -p "$out/kit"
  models="tests/scan_shift/scan_cells.v"
  for family in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
    file=$kit/asap7sc7p5t_$family.v
    [ -f "$file" ] || fail "kit model $file not found"
    sed -e '/^module SDF/,/^endmodule/d' "$file" >"$out/kit/$family.v"
    sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/kit/$family.v" >"$out/kit/lvt_$family.v"
    models="$models -l $out/kit/$family.v -l $out/kit/lvt_$family.v"
  done
  design=$out/netlist.v
else
  files=${DESIGN_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
  [ -n "$files" ] || fail "no RTL list read from design.json"
  for file in $files macros/fakeregfile_128x64.sv $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v; do
    [ -f "$file" ] || fail "$file not found"
  done

  # Icarus reads neither the inside operator nor the arrays of structures in the
  # RTL, so yosys-slang elaborates it first. every if and case becomes a mux
  # there, and an unknown select gives X wherever the two sides differ, where the
  # source would take the else branch.
  timeout 600 yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_liberty -lib $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    read_liberty -lib $libs/fakeregfile_128x64.lib
    read_slang --keep-hierarchy --ignore-assertions --top tru --blackboxed-module fakeregfile_128x64 $files
    setattr -unset init
    hierarchy -check -top tru
    proc
    opt_clean
    write_verilog -noattr $out/tru.v
  " >/dev/null 2>&1 || {
    grep -i error "$out/elaborate.log" | head -5
    fail "elaboration, see $out/elaborate.log"
  }
  models="-l $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v -l $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v -l $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  design=$out/tru.v
fi

# kit cells come in multi-module files with shared primitives, so -l and not plain files
timeout 600 iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $models \
  "$design" macros/fakeregfile_128x64.sv tests/four_state/four_state_tb.sv \
  >"$out/build.log" 2>&1 || {
  grep -v ifnone "$out/build.log" | head -10
  fail "iverilog build, see $out/build.log"
}

timeout 1200 vvp -n "$out/four_state.vvp" "$@" >"$out/sim.log" 2>&1 || true
grep -E '^(reset|read|core_tlp_ready|[0-9]+ samples|FAIL)' "$out/sim.log" || true
grep -q '^FOUR STATE PASS' "$out/sim.log" || fail "simulation, see $out/sim.log"
echo "FOUR STATE PASS"
