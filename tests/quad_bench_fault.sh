#!/bin/bash
# the quad testbench must fail on a top whose channels 1 and 2 answer at each other's addresses
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/quad_bench/fault}
mkdir -p "$out"
tests/kit_models.sh "$out"

rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp -r rtl/quad "$out/rtl/quad"
patch -s -p1 -d "$out" < tests/cases/quad_swapped_channels.patch

# the host sees a consistent map, so only the per-channel sample check can catch the swap
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/seg_quad.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --Mdir "$out/obj" --top-module seg_quad_tb -o bench -j 4 \
  "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$out/fakeram_256x64.v" sim/fakeram7_64x256.sv \
  sim/seg_quad_probe.sv sim/seg_dac_retime.sv ${files//rtl\/quad\//$out/rtl/quad/} tb/seg_quad_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/obj/bench" +test=workload +period_ns=1 > "$out/run.log" 2>&1 || true

if grep -q "^BENCH FAIL" "$out/run.log" && ! grep -q "^BENCH PASS" "$out/run.log"; then
  grep -m 1 "^BENCH FAIL" "$out/run.log"
  echo "FAULT CAUGHT: the testbench fails on swapped channels 1 and 2"
else
  tail -n 5 "$out/run.log"
  echo "FAULT MISSED: the testbench passes with channels 1 and 2 swapped"
  exit 1
fi
