#!/bin/bash
# the build to GDS and views, the sign-off run and the project's own checks, each counted; the last line is the summary
set -u
build=${BUILD_DIR:-build/seg_channel}
out=${SIGNOFF_OUT:-build/signoff/seg_channel}
logs=$out.logs
mkdir -p "$logs"
source flow/steps.sh

# scan_shift.sh is required once the stitch step is part of the flow
scan_shift() {
  if ! grep -q scan_stitch.py flow/flow.mk; then
    echo "scan chains are not stitched by the flow"
    return 0
  fi
  [[ -x tests/scan_shift.sh ]] || { echo "tests/scan_shift.sh is missing"; return 1; }
  tests/scan_shift.sh "$build/6_final.v"
}

step flow make views
step signoff signoff run signoff/seg_channel.toml -D build="$build" --out "$out"
step four_state tests/four_state.sh build/four_state
step scan_shift scan_shift
step vt_shares openroad -python -exit flow/vt_shares.py "$build/6_final.odb"
step utilization openroad -python -exit flow/check_floorplan.py "$build/6_final.odb"

summary
