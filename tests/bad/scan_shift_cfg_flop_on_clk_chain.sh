#!/usr/bin/env bash
# a cfg_clk flip-flop stitched into clk chain 3, with a listing that agrees,
# must fail the clock trace and the shift of chain 3 alone
set -uo pipefail
cd "$(dirname "$0")/../.."

source tests/bad/scan_shift_netlist.sh
netlist_for scan-shift-cfg-flop
if ! python3 tests/bad/scan_shift_move_flop.py "$work/netlist.v" "$chains" "$work/moved.v" "$work/moved_chains.txt" \
  --source 15 --target 3; then
  echo "FAIL: the netlist could not be broken"
  exit 1
fi

python3 scripts/scan_shift.py --netlist "$work/moved.v" --chains "$work/moved_chains.txt" --work "$work/run" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -ne 1 ] || ! grep -q '^MISS: chain 3 mixes the clocks: [0-9]* flops on clk and 1 on cfg_clk' "$work/check.log" \
  || ! grep -q '^MISS: chain 3 on clk: [0-9]* of [0-9]* bits loaded before the cfg_clk shift came out changed' "$work/check.log" \
  || ! grep -q '^MISS: scan_out\[3\] follows scan_in\[3\] at no lag' "$work/check.log" \
  || ! grep -q '^15 passed, 1 failed$' "$work/check.log"; then
  echo "FAIL: scan_shift.py exited $status on the cfg_clk flip-flop in chain 3, without the expected misses on chain 3 alone"
  exit 1
fi
echo "PASS: scan_shift.py rejects a cfg_clk flip-flop on clk chain 3"
