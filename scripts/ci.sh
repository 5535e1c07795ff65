#!/usr/bin/env bash
# runs every CI step, even after a failure, and fails at the end if any step failed
set -u
cd "$(dirname "$0")/.."
step_tag=ci
step_logs=build/ci
source scripts/steps.sh

step lock signoff lock
step signoff-function signoff_step signoff-function 'PASS|PARTIAL|OPEN' --only lock,design,bench,coverage,mutants --out build/signoff-function
step lint make rtl
step model make model
step proof make proof
step unit make unit
step four-state make four-state
step place make place
step early signoff_step early 'PASS|PARTIAL|OPEN' --early build/flow/results/asap7/cdeq_engine/base/3_place.odb --out build/signoff-early
step floorplan make floorplan-checks
step vt-mix make vt-mix
step scan-shift make scan-shift SCAN_SHIFT_DB=build/flow/results/asap7/cdeq_engine/base/3_place.odb
step bad-inputs bash -c 'tests/bad/four_state_rresp_unreset.sh && tests/bad/vt_mix_slvt_heavy.sh && SCAN_SHIFT_DB=build/flow/results/asap7/cdeq_engine/base/3_place.odb tests/bad/scan_shift_inputs.sh'

steps_end
