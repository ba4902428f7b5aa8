#!/bin/bash
# short four-state simulation in icarus: no output unknown after reset
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/four_state}
mkdir -p "$out"
tests/kit_models.sh "$out"

iverilog -g2012 -o "$out/sim" -s seg_channel_reset_x_tb \
  $(cat rtl/files.f) sim/fakeram7_64x256.sv \
  "$out/fakeram_256x64.v" "$out/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/seg_channel_reset_x_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v "^VCD\|warning: ce_in" | tail -n 8
grep -q "^FOUR-STATE PASS" "$out/run.log"
