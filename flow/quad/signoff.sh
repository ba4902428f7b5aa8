#!/bin/bash
# revision C0 whole, then the four-channel top, its sign-off run and the project's own checks; the last line is the summary
set -u
build=${BUILD_DIR:-build/seg_quad}
block=${BLOCK_BUILD_DIR:-build/seg_channel_c0}
out=${SIGNOFF_OUT:-build/signoff/seg_quad}
# --release for the release run
flags=${SIGNOFF_FLAGS:-}
logs=$out.logs
mkdir -p "$logs"
source flow/steps.sh

# revision C0's own sign-off, run whole first, unless the report of its recovered database is there already
step block sh -c "[ -f build/signoff/seg_channel_c0_recovered/report.json ] || make signoff VARIANT=c0 BUILD_DIR='$block' SIGNOFF_FLAGS='$flags'"
step flow make final VARIANT=quad BUILD_DIR="$build" BLOCK_BUILD_DIR="$block"
step signoff signoff run signoff/seg_quad.toml -D build="$build" -D block="$block" --out "$out" $flags
step notch openroad -python -exit flow/quad/check_notch.py "$build/6_final.odb"
step scan_shift env QUAD_SCAN_OUT="$logs/scan_shift" tests/quad_scan_shift.sh "$build/6_final.v" "$block/views/seg_channel.v" "$block/reports/scan_chains.txt"
step flat_timing make flat VARIANT=quad BUILD_DIR="$build" BLOCK_BUILD_DIR="$block"
step drop_sum python3 flow/quad/drop_sum.py "$out" build/signoff/seg_channel_c0_recovered
step bench_fault tests/quad_bench_fault.sh

summary
