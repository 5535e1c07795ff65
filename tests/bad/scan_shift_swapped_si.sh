#!/usr/bin/env bash
# two flip-flops of the cfg_clk chain with their SI swapped must fail the scan shift:
# the chain is ten flip-flops shorter and the ten left out go round in a loop
set -uo pipefail
cd "$(dirname "$0")/../.."

source tests/bad/scan_shift_netlist.sh
netlist_for scan-shift-swap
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
