#!/bin/bash
# the build to GDS, the leakage recovery and views, both sign-off runs and the project's own checks, each counted; the last line is the summary
set -u
# VARIANT=compact for the compact-outline derivative
export VARIANT=${VARIANT:-}
name=seg_channel${VARIANT:+_$VARIANT}
build=${BUILD_DIR:-build/$name}
out=${SIGNOFF_OUT:-build/signoff/$name}
recovered_out=${SIGNOFF_RECOVERED_OUT:-build/signoff/${name}_recovered}
tables=doc/integration_tables${VARIANT:+_$VARIANT}.rst
# --release for the release run
flags=${SIGNOFF_FLAGS:-}
logs=$out.logs
mkdir -p "$logs"
export BUILD_DIR=$build
source flow/steps.sh

scan_shift() {
  grep -q scan_stitch.py flow/flow.mk || { echo "the flow has no scan stitch stage"; return 1; }
  [[ -x tests/scan_shift.sh ]] || { echo "tests/scan_shift.sh is missing"; return 1; }
  SCAN_SHIFT_OUT="$logs/scan_shift_$2" tests/scan_shift.sh "$1"
}

# the integration tables of this build against the committed ones, under the committed file's run name
integration_tables() {
  local run
  run=$(sed -n "s/.*--run '\(.*\)'$/\1/p" "$tables")
  [[ -n $run ]] || { echo "$tables names no run"; return 1; }
  python3 flow/integration_tables.py "$build/7_recovered.def" "$build/reports/scan_chains.txt" "$recovered_out" \
    "$build/views/timing" "$logs/integration_tables.rst" --run "$run" || return 1
  diff <(tail -n +3 "$tables") <(tail -n +3 "$logs/integration_tables.rst")
}

step flow make final
step recover make recover
step views make views VIEW_SOURCE=7_recovered
step signoff signoff run "signoff/$name.toml" -D build="$build" --out "$out" $flags
step signoff_recovered signoff run "signoff/${name}_recovered.toml" -D build="$build" --out "$recovered_out" $flags
step four_state tests/four_state.sh "build/four_state${VARIANT:+_$VARIANT}"
step scan_shift scan_shift "$build/6_final.v" frozen
step scan_shift_recovered scan_shift "$build/7_recovered.v" recovered
step vt_shares openroad -python -exit flow/vt_shares.py "$build/6_final.odb"
step vt_shares_recovered openroad -python -exit flow/vt_shares.py "$build/7_recovered.odb"
step utilization openroad -python -exit flow/check_floorplan.py "$build/6_final.odb"
step utilization_recovered openroad -python -exit flow/check_floorplan.py "$build/7_recovered.odb"
step leakage_ss make leakage-ss LEAKAGE_ACTIVITY="$out/activity/activity.tcl"
step integration_tables integration_tables
step leakage_split python3 flow/leakage_split.py "$out/power/instances.tsv" "$recovered_out/power/instances.tsv"

summary
