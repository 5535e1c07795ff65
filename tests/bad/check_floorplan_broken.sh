#!/usr/bin/env bash
# broken floorplans and LEF views that check_floorplan.py must reject
set -euo pipefail
cd "$(dirname "$0")/../.."

results=${CHECK_RESULTS:-build/flow/results/asap7/cdeq_engine/base}
views=${VIEWS_DIR:-build/flow/views}
work=${CHECK_WORK:-build/checks}/floorplan-bad
mkdir -p "$work"
if [ ! -f "$results/3_place.odb" ]; then
  echo "FAIL: no placed database in $results; run make place first"
  exit 1
fi

failed=0

# check NAME PLACED [--lef VIEW]: the floorplan check into NAME.log, its exit status into status
check() {
  local name=$1 placed=$2
  shift 2
  status=0
  openroad -python scripts/check_floorplan.py --floorplan "$results/2_floorplan.odb" --placed "$placed" \
    --config flow/config.mk --pins flow/cdeq_engine.pins --limits signoff/cdeq_engine.limits.toml "$@" \
    > "$work/$name.log" 2>&1 || status=$?
}

# expect NAME WANTED PATTERN...: the last check exited WANTED and printed each pattern
expect() {
  local name=$1 wanted=$2
  shift 2
  local missing=0
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$work/$name.log"; then
      echo "FAIL: $name: no line matching '$pattern'"
      missing=1
    fi
  done
  if [ "$status" -ne "$wanted" ] || [ "$missing" -ne 0 ]; then
    echo "FAIL: check_floorplan.py exited $status on $name, expected $wanted; see $work/$name.log"
    failed=1
  else
    echo "PASS: check_floorplan.py on $name exits $wanted"
  fi
}

# placed database: a turned bank, a pin off the north edge, a flip-flop without scan
PLACED_DB=$results/3_place.odb BROKEN_DB=$work/3_place_broken.odb \
  openroad -exit -no_init tests/bad/check_floorplan_broken.tcl > "$work/break.log" 2>&1
check database "$work/3_place_broken.odb"
expect database 1 "MISS: bank 1 .* expected pins east" "MISS: pin scan_en is not on the north edge" "MISS: .*without scan"

# LEF view, or where the views are not built, an abstract of the placed database
lef=$views/cdeq_engine.lef
if [ ! -f "$lef" ]; then
  lef=$work/cdeq_engine.lef
  rm -f "$lef"
  printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' "$results/3_place.odb" "$lef" > "$work/abstract.tcl"
  openroad -exit -no_init "$work/abstract.tcl" > "$work/abstract.log" 2>&1
fi
echo "LEF view: $lef"

check view "$results/3_place.odb" --lef "$lef"
expect view 0 "^ok: LEF view: [0-9]* pins on the north edge in the order of the pin order file"

tests/bad/check_floorplan_broken_lef.py --lef "$lef" --out "$work/off_edge.lef" --off-edge scan_en
check off_edge "$results/3_place.odb" --lef "$work/off_edge.lef"
expect off_edge 1 "MISS: LEF view: pin scan_en is off the north edge"

tests/bad/check_floorplan_broken_lef.py --lef "$lef" --out "$work/swapped.lef" --swap clk cfg_clk
check swapped "$results/3_place.odb" --lef "$work/swapped.lef"
expect swapped 1 "MISS: LEF view: pin order differs from the file at position [0-9]*: cfg_clk where the file has clk"

check missing "$results/3_place.odb" --lef "$work/absent.lef"
expect missing 2 "no LEF view $work/absent.lef"

exit "$failed"
