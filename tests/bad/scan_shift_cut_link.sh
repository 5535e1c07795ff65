#!/usr/bin/env bash
# chain 5 cut open at its middle flip-flop must fail the scan shift, on chain 5 alone
set -uo pipefail
cd "$(dirname "$0")/../.."

source tests/bad/scan_shift_netlist.sh
netlist_for scan-shift-cut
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
