#!/usr/bin/env bash
# two flip-flops of the cfg_clk chain with their SI swapped must fail the scan shift:
# the chain is ten flip-flops shorter and the ten left out go round in a loop
set -uo pipefail
cd "$(dirname "$0")/../.."

source_db=${SCAN_SHIFT_DB:-build/flow/results/asap7/cdeq_engine/base/3_place.odb}
chains=${SCAN_SHIFT_CHAINS:-build/flow/results/asap7/cdeq_engine/base/3_scan_chains.txt}
work=${CHECK_WORK:-build/checks}/scan-shift-swap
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
if ! python3 tests/bad/scan_shift_break.py swap "$work/netlist.v" "$chains" "$work/swap.v" --chain 15 --span 10; then
  echo "FAIL: the netlist could not be broken"
  exit 1
fi
length=$(awk '$1 == "chain" && $2 == 15 { print $4 - 10 }' "$chains")

python3 scripts/scan_shift.py --netlist "$work/swap.v" --chains "$chains" --work "$work/run" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -ne 1 ] || ! grep -q "^MISS: scan_out\[15\] follows scan_in\[15\] after $length cycles" "$work/check.log" \
  || ! grep -q '^15 passed, 1 failed$' "$work/check.log"; then
  echo "FAIL: scan_shift.py exited $status on the swapped SI, without the expected miss of length $length on chain 15 alone"
  exit 1
fi
echo "PASS: scan_shift.py rejects the cfg_clk chain with two SI swapped"
