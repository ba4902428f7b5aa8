#!/bin/bash
# short four-state simulation in icarus: no output unknown after reset
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/four_state}
mkdir -p "$out"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# icarus can't parse the kit models' specify blocks, so run-time copies go without them
for model in "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
             "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"; do
  sed '/^\s*specify/,/^\s*endspecify/d' "$model" > "$out/$(basename "$model")"
done

iverilog -g2012 -o "$out/sim" -s seg_channel_reset_x_tb \
  $(cat rtl/files.f) sim/fakeram7_64x256.sv \
  "$out/fakeram_256x64.v" "$out/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/seg_channel_reset_x_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v "^VCD\|warning: ce_in" | tail -n 8
grep -q "^FOUR-STATE PASS" "$out/run.log"
