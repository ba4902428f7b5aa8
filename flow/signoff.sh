#!/bin/bash
# the build to GDS, the leakage recovery and views, both sign-off runs and the project's own checks, each counted; the last line is the summary
set -u
build=${BUILD_DIR:-build/seg_channel}
out=${SIGNOFF_OUT:-build/signoff/seg_channel}
recovered_out=${SIGNOFF_RECOVERED_OUT:-build/signoff/seg_channel_recovered}
# --release for the release run
flags=${SIGNOFF_FLAGS:-}
logs=$out.logs
mkdir -p "$logs"
export BUILD_DIR=$build
source flow/steps.sh

# scan_shift.sh is required once the stitch step is part of the flow
scan_shift() {
  if ! grep -q scan_stitch.py flow/flow.mk; then
    echo "scan chains are not stitched by the flow"
    return 0
  fi
  [[ -x tests/scan_shift.sh ]] || { echo "tests/scan_shift.sh is missing"; return 1; }
  tests/scan_shift.sh "$1"
}

# the integration tables of this build against the committed ones, under the committed file's run name
integration_tables() {
  local run
  run=$(sed -n "s/.*--run '\(.*\)'$/\1/p" doc/integration_tables.rst)
  [[ -n $run ]] || { echo "doc/integration_tables.rst names no run"; return 1; }
  python3 flow/integration_tables.py "$build/7_recovered.def" "$build/reports/scan_chains.txt" "$recovered_out" \
    "$build/views/timing" "$logs/integration_tables.rst" --run "$run" || return 1
  diff <(tail -n +3 doc/integration_tables.rst) <(tail -n +3 "$logs/integration_tables.rst")
}

step flow make final
step recover make recover
step views make views VIEW_SOURCE=7_recovered
step signoff signoff run signoff/seg_channel.toml -D build="$build" --out "$out" $flags
step signoff_recovered signoff run signoff/seg_channel_recovered.toml -D build="$build" --out "$recovered_out" $flags
step four_state tests/four_state.sh build/four_state
step scan_shift scan_shift "$build/6_final.v"
step scan_shift_recovered scan_shift "$build/7_recovered.v"
step vt_shares openroad -python -exit flow/vt_shares.py "$build/6_final.odb"
step vt_shares_recovered openroad -python -exit flow/vt_shares.py "$build/7_recovered.odb"
step utilization openroad -python -exit flow/check_floorplan.py "$build/6_final.odb"
step utilization_recovered openroad -python -exit flow/check_floorplan.py "$build/7_recovered.odb"
step leakage_ss make leakage-ss LEAKAGE_ACTIVITY="$out/activity/activity.tcl"
step integration_tables integration_tables
step leakage_split python3 flow/leakage_split.py "$out/power/instances.tsv" "$recovered_out/power/instances.tsv"

summary
