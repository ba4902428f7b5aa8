#!/bin/bash
# short four-state simulation in icarus after the shortest resets
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/four_state}
shift || true
mkdir -p "$out"
tests/kit_models.sh "$out"

fail() {
  echo "FOUR-STATE FAIL: $1"
  exit 1
}

# the rtl and bench are simulated from a copy, to which the patches given after the folder are applied
rm -rf "$out/rtl" "$out/tb"
cp -r rtl "$out/rtl"
cp -r tb "$out/tb"
cp design.json "$out/design.json"
for patch_file in "$@"; do
  patch -s -p1 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 || { cat "$out/patch.log"; fail "$patch_file does not apply"; }
  echo "patched with $patch_file"
done

iverilog -g2012 -o "$out/sim" -s seg_channel_reset_x_tb \
  $(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$out") sim/fakeram7_64x256.sv \
  "$out/fakeram_256x64.v" "$out/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$out/tb/seg_channel_reset_x_tb.sv" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile"; }
timeout 300 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
grep -v "^VCD\|warning: ce_in\|\$finish called" "$out/run.log" | tail -n 12

last=$(grep "^FOUR-STATE" "$out/run.log" | tail -n 1)
case "$last" in
  "FOUR-STATE PASS"*) ;;
  "FOUR-STATE FAIL"*) exit 1 ;;
  *) fail "the simulation ended without a verdict" ;;
esac
