#!/bin/bash
# the build to GDS, the leakage recovery and views, the sign-off runs and the project's own checks, each counted; the last line is the summary
set -u
# VARIANT=compact for the compact-outline derivative, b0 for revision B0, b1 for its metal-only ECO,
# c0 for the all-layer revision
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

# B1 is handed over as routed by its ECO; every other build after its leakage recovery
if [[ $VARIANT == b1 ]]; then
  handed=6_final
  handed_out=$out
else
  handed=7_recovered
  handed_out=$recovered_out
fi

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
  python3 flow/integration_tables.py "$build/$handed.def" "$build/reports/scan_chains.txt" "$handed_out" \
    "$build/views/timing" "$logs/integration_tables.rst" --run "$run" || return 1
  diff <(tail -n +3 "$tables") <(tail -n +3 "$logs/integration_tables.rst")
}

# the check is expected to fail on the netlist of the revision before the fix
fails_before_fix() {
  if python3 tests/reset_crossing.py "$1"; then
    echo "the reset-crossing check passes on $1, which carries the defect"
    return 1
  fi
  echo "failed on $1, as expected before the fix"
}

if [[ $VARIANT == b1 ]]; then
  b0=${B0_BUILD_DIR:-build/seg_channel_b0}
  step flow make final
  step views make views
  step signoff signoff run "signoff/$name.toml" -D build="$build" -D b0="$b0" --out "$out" $flags
  step four_state tests/four_state.sh build/four_state_b1 eco/b1_rtl.patch eco/b1_bench.patch
  step scan_shift scan_shift "$build/6_final.v" eco
  step reset_crossing python3 tests/reset_crossing.py "$build/6_final.v"
  step reset_crossing_b0 fails_before_fix "$b0/7_recovered.v"
  step metal_only openroad -python -exit eco/metal_compare.py "$b0/7_recovered.odb" "$build/6_final.odb" \
    --nets "$build/eco_route/routed_nets.txt" --drc "$build/eco_route/route_drc.rpt"
  step vt_shares openroad -python -exit flow/vt_shares.py "$build/6_final.odb"
  step utilization openroad -python -exit flow/check_floorplan.py "$build/6_final.odb"
  step leakage_ss make leakage-ss LEAKAGE_ACTIVITY="$out/activity/activity.tcl" LEAKAGE_DATABASES="$b0/7_recovered $build/6_final"
  step integration_tables integration_tables
  summary
  exit
fi

step flow make final
step recover make recover
step views make views VIEW_SOURCE=7_recovered
step signoff signoff run "signoff/$name.toml" -D build="$build" --out "$out" $flags
step signoff_recovered signoff run "signoff/${name}_recovered.toml" -D build="$build" --out "$recovered_out" $flags
# C0's RTL and bench are B1's patched copy with its own patches on top
patches=()
if [[ $VARIANT == c0 ]]; then
  patches=(eco/b1_rtl.patch eco/b1_bench.patch eco/c0_rtl.patch eco/c0_bench.patch)
fi
step four_state tests/four_state.sh "build/four_state${VARIANT:+_$VARIANT}" "${patches[@]}"
step scan_shift scan_shift "$build/6_final.v" frozen
step scan_shift_recovered scan_shift "$build/7_recovered.v" recovered
step vt_shares openroad -python -exit flow/vt_shares.py "$build/6_final.odb"
step vt_shares_recovered openroad -python -exit flow/vt_shares.py "$build/7_recovered.odb"
step utilization openroad -python -exit flow/check_floorplan.py "$build/6_final.odb"
step utilization_recovered openroad -python -exit flow/check_floorplan.py "$build/7_recovered.odb"
step leakage_ss make leakage-ss LEAKAGE_ACTIVITY="$out/activity/activity.tcl"
step integration_tables integration_tables
step leakage_split python3 flow/leakage_split.py "$out/power/instances.tsv" "$recovered_out/power/instances.tsv"
if [[ $VARIANT == c0 ]]; then
  step reset_crossing python3 tests/reset_crossing.py "$build/7_recovered.v"
fi

summary
