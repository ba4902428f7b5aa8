#!/bin/bash
# the build to GDS, the leakage recovery and views, both sign-off runs and the project's own checks, each counted; the last line is the summary
set -u
build=${BUILD_DIR:-build/seg_channel}
out=${SIGNOFF_OUT:-build/signoff/seg_channel}
recovered_out=${SIGNOFF_RECOVERED_OUT:-build/signoff/seg_channel_recovered}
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

# leakage at the slow corner with the workload's activity, which sign-off reports only at TT
leakage_ss() {
  local activity=$out/activity/activity.tcl
  [[ -f $activity ]] || { echo "no activity file $activity from the sign-off run"; return 1; }
  for database in 6_final 7_recovered; do
    LEAKAGE_ODB=$build/$database.odb LEAKAGE_SPEF=$build/$database.spef LEAKAGE_CORNER=ss LEAKAGE_ACTIVITY=$activity \
      openroad -no_init -no_splash -exit eco/leakage.tcl > "$logs/leakage_ss_$database.rpt" 2>&1 || return 1
    grep -q "^Total" "$logs/leakage_ss_$database.rpt" || { echo "no power total for $database"; return 1; }
    echo "$database: $(grep '^Total' "$logs/leakage_ss_$database.rpt")"
  done
}

step flow make final
step recover make recover
step views make views VIEW_SOURCE=7_recovered
step signoff signoff run signoff/seg_channel.toml -D build="$build" --out "$out"
step signoff_recovered signoff run signoff/seg_channel_recovered.toml -D build="$build" --out "$recovered_out"
step four_state tests/four_state.sh build/four_state
step scan_shift scan_shift "$build/6_final.v"
step scan_shift_recovered scan_shift "$build/7_recovered.v"
step vt_shares openroad -python -exit flow/vt_shares.py "$build/6_final.odb"
step vt_shares_recovered openroad -python -exit flow/vt_shares.py "$build/7_recovered.odb"
step utilization openroad -python -exit flow/check_floorplan.py "$build/6_final.odb"
step utilization_recovered openroad -python -exit flow/check_floorplan.py "$build/7_recovered.odb"
step leakage_ss leakage_ss

summary
