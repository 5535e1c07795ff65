#!/usr/bin/env bash
# chain 5 cut open at its middle flip-flop must fail the scan shift, on chain 5 alone
set -uo pipefail
cd "$(dirname "$0")/../.."

source_db=${SCAN_SHIFT_DB:-build/flow/results/asap7/cdeq_engine/base/3_place.odb}
chains=${SCAN_SHIFT_CHAINS:-build/flow/results/asap7/cdeq_engine/base/3_scan_chains.txt}
work=${CHECK_WORK:-build/checks}/scan-shift-cut
rm -rf "$work"
mkdir -p "$work"
for file in "$source_db" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no file $file"
    exit 1
  fi
done

printf 'read_db {%s}\nwrite_verilog {%s}\n' "$(realpath "$source_db")" "$work/netlist.v" > "$work/write_netlist.tcl"
if ! openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
  echo "FAIL: no netlist from $source_db, see $work/write_netlist.log"
  exit 1
fi
if ! python3 tests/bad/scan_shift_break.py cut "$work/netlist.v" "$chains" "$work/cut.v" --chain 5; then
  echo "FAIL: the netlist could not be broken"
  exit 1
fi

python3 scripts/scan_shift.py --netlist "$work/cut.v" --chains "$chains" --work "$work/run" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -ne 1 ] || ! grep -q '^MISS: scan_out\[5\] follows scan_in\[5\] at no lag' "$work/check.log" \
  || ! grep -q '^15 passed, 1 failed$' "$work/check.log"; then
  echo "FAIL: scan_shift.py exited $status on the cut chain, without the expected miss on chain 5 alone"
  exit 1
fi
echo "PASS: scan_shift.py rejects chain 5 cut open"
