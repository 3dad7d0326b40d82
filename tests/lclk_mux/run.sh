#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7/verilog/stdcell
variant=design
if [ "${1:-}" = "--bypass" ]; then
  variant=bypass
  shift
fi
out=$root/build/lclk_mux/$variant
mkdir -p "$out"

for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v; do
  if [ ! -f "$kit/$file" ]; then
    echo "FAIL: kit model $kit/$file not found"
    exit 1
  fi
done

# the bypass copy drops the cross-coupling so that the check can be seen to fail.
clocks=$root/rtl/tru_clocks.sv
waivers=
if [ "$variant" = bypass ]; then
  clocks=$out/tru_clocks.sv
  waivers=-Wno-UNUSEDSIGNAL
  sed -e 's/enable_full <= want_full & ~release_full & ~degraded_ack_full;/enable_full <= want_full;/' \
      -e 's/enable_degraded <= want_degraded & release_degraded & ~switch_reset_degraded;/enable_degraded <= want_degraded;/' \
      "$root/rtl/tru_clocks.sv" >"$clocks"
  if [ "$(grep -c -e 'enable_full <= want_full;' -e 'enable_degraded <= want_degraded;' "$clocks")" -ne 2 ]; then
    echo "FAIL: bypass patch did not apply to rtl/tru_clocks.sv"
    exit 1
  fi
fi

# kit cells come in multi-module files, so -v and not -y
verilator --binary --timing -j 4 -Wall $waivers -Wno-SPECIFYIGN --no-sched-zero-delay \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --top-module lclk_mux_tb -Mdir "$out/obj" "$root/tests/lclk_mux/kit.vlt" \
  "$root/tests/lclk_mux/lclk_mux_tb.sv" "$clocks" \
  "$root/rtl/tru_sync.sv" "$root/rtl/tru_clock_gate.sv" "$root/rtl/tru_clock_or3.sv" "$root/rtl/tru_clock_mux.sv" \
  -v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" >"$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "FAIL: build"
  exit 1
}

"$out/obj/Vlclk_mux_tb" "$@"
