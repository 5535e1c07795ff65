#!/usr/bin/env bash
# runs every CI step, even after a failure, and fails at the end if any step failed
set -u
cd "$(dirname "$0")/.."
step_tag=ci
step_logs=build/ci
source scripts/steps.sh

results=build/flow/results/asap7/cdeq_engine/base

# The flow runs at make signoff's 8 threads while the checks that need no
# layout take the other 7 cores, one step at a time. The checks on the placed
# database then run side by side on 8 threads between them.
step_start place make place FLOW_THREADS=8
step_start gate-checks make gate-checks

step lock signoff lock
step lint make rtl
step model make model
step proof make proof
step unit make unit
step four-state make four-state
step butterfly-equivalence make butterfly-equivalence
step half-select-equivalence make half-select-equivalence
step write-mask-proof make write-mask-proof
step bad-inputs-rtl bash -c "tests/bad/four_state_rresp_unreset.sh && tests/bad/vt_mix_slvt_heavy.sh"
step signoff-function signoff_step signoff-function 'PASS|PARTIAL|OPEN' -j 7 --only lock,design,bench,coverage,mutants --out build/signoff-function

step_wait place gate-checks

# placed database
step_start early signoff_step early 'PASS|PARTIAL|OPEN' -j 4 --early $results/3_place.odb --out build/signoff-early
# place ran above; -o place keeps a failed flow from running again here
step_start floorplan make -o place floorplan-checks
step_start vt-mix make vt-mix
step_start scan-shift make scan-shift SCAN_SHIFT_DB=$results/3_place.odb SCAN_SHIFT_CHAINS=$results/3_scan_chains.txt
step_start bad-inputs env SCAN_SHIFT_DB=$results/3_place.odb SCAN_SHIFT_CHAINS=$results/3_scan_chains.txt tests/bad/scan_shift_inputs.sh
step_wait early floorplan vt-mix scan-shift bad-inputs

steps_end
