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
# revision C0: its patched RTL and bench, its flow through global placement with the early sign-off,
# and the reset-crossing check on its small cases
step source_c0 make source VARIANT=c0 BUILD_DIR=build/seg_channel_c0
step bench_c0 signoff run signoff/seg_channel_c0.toml -D build=build/seg_channel_c0 --only design,bench --out build/ci/bench_c0
step flow_c0 make ci-flow VARIANT=c0 BUILD_DIR=build/seg_channel_c0 THREADS=8
step early_c0 signoff run signoff/seg_channel_c0.toml -D build=build/seg_channel_c0 --early build/seg_channel_c0/3_1_global_place.odb --out build/ci/early_c0
step floorplan_c0 make check-floorplan VARIANT=c0 BUILD_DIR=build/seg_channel_c0
step reset_crossing_cases tests/reset_crossing_cases.sh
# the four-channel top: its bench on C0's patched RTL, its floorplan through placement and its early sign-off
step bench_quad signoff run signoff/seg_quad.toml --only design,bench,coverage,mutants --out build/ci/bench_quad
step flow_quad make ci-flow VARIANT=quad BUILD_DIR=build/seg_quad THREADS=8
step early_quad signoff run signoff/seg_quad.toml --early build/seg_quad/3_place.odb --out build/ci/early_quad
step notch_quad openroad -python -exit flow/quad/check_notch.py build/seg_quad/3_place.odb

summary
