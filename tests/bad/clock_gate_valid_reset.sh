#!/usr/bin/env bash
# an operation valid that resets to 1 opens the butterflies' clock gates after
# every reset and changes nothing else, so only the clock gate checks fail
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${BENCH_BAD_WORK:-/var/cache/cdeq/work-bench-bad}/clock-gate
rm -rf "$work"
mkdir -p "$work/tests"
cp -r design.json rtl tb "$work/"
cp -r tests/cases "$work/tests/"
if ! patch -s -p1 -d "$work" < tests/bad/clock_gate_valid_reset.patch; then
  echo "FAIL: the patch does not apply"
  exit 1
fi

BENCH_GATE_CHECKS=1 BENCH_WORK="$work/bench" "$work/tb/run_bench.sh" smoke > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -eq 0 ] || ! grep -q "BENCH FAIL smoke: clock gate lane\[[0-9]\]\.butterfly\.pipeline_gate open" "$work/bench/test-smoke.log"; then
  echo "FAIL: the smoke run exited $status on the patched RTL, without a pipeline gate failure"
  exit 1
fi
echo "PASS: the clock gate checks reject an operation valid that resets to 1"
