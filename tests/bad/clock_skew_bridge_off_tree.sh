#!/usr/bin/env bash
# cfg_bridge's cfg_clk registers clocked ahead of their tree must fail the inter-tree skew check
set -uo pipefail
cd "$(dirname "$0")/../.."

source_db=${CLOCK_SKEW_DB:-build/flow-full/results/asap7/cdeq_engine/base/4_cts.odb}
work=${CHECK_WORK:-build/checks}/clock-skew-bad
mkdir -p "$work"
if [ ! -f "$source_db" ]; then
  echo "FAIL: no database with a clock tree at $source_db"
  exit 1
fi

if ! SOURCE_DB=$source_db BROKEN_DB=$work/bridge_off_tree.odb \
  openroad -exit -no_init tests/bad/clock_skew_bridge_off_tree.tcl > "$work/break.log" 2>&1; then
  echo "FAIL: the database could not be broken, see $work/break.log"
  exit 1
fi

CLOCK_SKEW_DB=$work/bridge_off_tree.odb CLOCK_SKEW_CORNER=slow CLOCK_SKEW_LIMIT_PS=${CLOCK_SKEW_LIMIT_PS:-30} \
  openroad -exit -no_init -threads 3 scripts/clock_skew.tcl > "$work/check.log" 2>&1
status=$?
grep -E "^(MISS|clock-skew|cfg_clk minus|clk  |cfg_clk  ).*(registers|MISS|skew|minus)" "$work/check.log"
if [ $status -ne 1 ] || ! grep -q "^MISS: skew between the trees at cfg_bridge" "$work/check.log"; then
  echo "FAIL: clock_skew.tcl exited $status on the broken database, without the expected miss"
  exit 1
fi
echo "PASS: clock_skew.tcl rejects cfg_bridge registers clocked ahead of their tree"
