#!/usr/bin/env bash
# a turned bank, a pin off the north edge and a flip-flop without scan
set -euo pipefail
cd "$(dirname "$0")/../.."

results=build/flow/results/asap7/cdeq_engine/base
work=build/flow/bad
mkdir -p "$work"
if [ ! -f "$results/3_place.odb" ]; then
  echo "FAIL: no placed database in $results; run make place first"
  exit 1
fi

PLACED_DB=$results/3_place.odb BROKEN_DB=$work/3_place_broken.odb \
  openroad -exit -no_init tests/bad/check_floorplan_broken.tcl > "$work/break.log" 2>&1

status=0
openroad -python scripts/check_floorplan.py --floorplan "$results/2_floorplan.odb" --placed "$work/3_place_broken.odb" \
  --config flow/config.mk --pins flow/cdeq_engine.pins --limits signoff/cdeq_engine.limits.toml > "$work/check.log" 2>&1 || status=$?

expected=("bank 1 .* expected pins east" "pin scan_en is not on the north edge" "without scan")
missing=0
for pattern in "${expected[@]}"; do
  if ! grep -q "MISS: .*$pattern" "$work/check.log"; then
    echo "FAIL: no miss matching '$pattern'"
    missing=1
  fi
done
if [ "$status" -ne 1 ] || [ "$missing" -ne 0 ]; then
  echo "FAIL: check_floorplan.py exited $status on the broken database; see $work/check.log"
  exit 1
fi
echo "PASS: check_floorplan.py rejects the broken database"
