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
# shellcheck disable=SC2086
step signoff signoff_step signoff 'PASS|OPEN' ${SIGNOFF_ARGS:-}
step four-state make four-state FOUR_STATE_NETLIST=$results/6_final.v
step scan-shift make scan-shift
step vt-mix make vt-mix VT_MIX_DB=$results/6_final.odb
step clock-skew make clock-skew CLOCK_SKEW_DB=$results/6_final.odb CLOCK_SKEW_SPEF=$results/6_final.spef
step floorplan make check-floorplan
step bad-inputs make checks-bad CLOCK_SKEW_DB=$results/6_final.odb

steps_end
