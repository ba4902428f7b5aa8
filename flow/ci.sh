#!/bin/bash
# ci steps, each counted; the last line is the summary
set -u
logs=build/ci
mkdir -p "$logs"
source flow/steps.sh

step lock signoff lock
step cases sh -c 'python3 model/seg_model.py && python3 tests/cases/generate.py && git diff --exit-code --stat tests/cases'
step bench signoff run signoff/seg_channel.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff
step four_state tests/four_state.sh build/ci/four_state
step flow make ci-flow THREADS=8
step early signoff run signoff/seg_channel.toml --early build/seg_channel/3_1_global_place.odb --out build/ci/early
step floorplan make check-floorplan
# make ci exports the first build's folder, so the derivative names its own
step flow_compact make ci-flow VARIANT=compact BUILD_DIR=build/seg_channel_compact THREADS=8
step early_compact signoff run signoff/seg_channel_compact.toml --early build/seg_channel_compact/3_1_global_place.odb --out build/ci/early_compact
step floorplan_compact make check-floorplan VARIANT=compact BUILD_DIR=build/seg_channel_compact
step flow_b0 make ci-flow VARIANT=b0 BUILD_DIR=build/seg_channel_b0 THREADS=8
step early_b0 signoff run signoff/seg_channel_b0.toml --early build/seg_channel_b0/3_1_global_place.odb --out build/ci/early_b0
step floorplan_b0 make check-floorplan VARIANT=b0 BUILD_DIR=build/seg_channel_b0
# revision B1's patched RTL and bench, and the check that tells its reset crossing from B0's
step source_b1 make source VARIANT=b1 BUILD_DIR=build/seg_channel_b1
step bench_b1 signoff run signoff/seg_channel_b1.toml -D build=build/seg_channel_b1 --only design,bench --out build/ci/bench_b1
step reset_crossing_cases tests/reset_crossing_cases.sh
# the four-channel top: its bench on B1's patched RTL, its floorplan through placement and its early sign-off
step bench_quad signoff run signoff/seg_quad.toml --only design,bench,coverage,mutants --out build/ci/bench_quad
step flow_quad make ci-flow VARIANT=quad BUILD_DIR=build/seg_quad THREADS=8
step early_quad signoff run signoff/seg_quad.toml --early build/seg_quad/3_place.odb --out build/ci/early_quad
step notch_quad openroad -python -exit flow/quad/check_notch.py build/seg_quad/3_place.odb

summary
