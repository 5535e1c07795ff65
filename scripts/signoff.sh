#!/usr/bin/env bash
# the flow to GDS and the hand-off views, a whole sign-off run (SIGNOFF_ARGS,
# such as --record, go to it) and the project's own checks on the final
# layout; every step runs, and any failure fails the whole
set -u
cd "$(dirname "$0")/.."
step_tag=signoff
step_logs=build/signoff-steps
source scripts/steps.sh

results=build/flow/results/asap7/cdeq_engine/base

step flow make views
step power-sources make power-sources

# sign-off on 8 cores, and beside it the own checks that need only the layout
# shellcheck disable=SC2086
step_start signoff signoff_step signoff 'PASS|OPEN' -j 8 ${SIGNOFF_ARGS:-}
step_start four-state make four-state FOUR_STATE_NETLIST=$results/6_final.v
step_start scan-shift make scan-shift
step_start vt-mix make vt-mix VT_MIX_DB=$results/6_final.odb
step_start clock-skew make clock-skew CLOCK_SKEW_DB=$results/6_final.odb CLOCK_SKEW_SPEF=$results/6_final.spef
step_start floorplan make check-floorplan
step_start gap-proof make gap-proof
step_start butterfly-equivalence make butterfly-equivalence
step_start half-select-equivalence make half-select-equivalence
step_start write-mask-proof make write-mask-proof
step_wait four-state scan-shift vt-mix clock-skew floorplan gap-proof butterfly-equivalence half-select-equivalence write-mask-proof signoff

# checks that read the sign-off run's files
step_start power-corners make power-corners
step_start pin-window make pin-window
step_start bad-inputs make checks-bad CLOCK_SKEW_DB=$results/6_final.odb
step_wait power-corners pin-window bad-inputs

steps_end
