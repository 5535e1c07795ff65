#!/usr/bin/env bash
# the separation schedule that reads z1 a cycle before z2 must fail the bank proof on the
# nine-cycle bound, at B = 2 and B = 4, and on nothing else
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/checks}/bank-proof-bad
mkdir -p "$work"
python3 scripts/bank_proof.py --separation tests/bad/separation_schedule_serial.txt > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
missing=0
for butterflies in 2 4; do
  if ! grep -q "^B=$butterflies separation FAIL .*bank conflicts 0, data errors 0, hazards 0, longest read-to-write 10 over the bound of 9$" "$work/check.log"; then
    echo "FAIL: no separation failure at B = $butterflies on the read-to-write bound alone"
    missing=1
  fi
done
if [ $status -ne 1 ] || [ $missing -ne 0 ] || ! grep -q '^11 passed, 2 failed$' "$work/check.log"; then
  echo "FAIL: bank_proof.py exited $status on the serial separation schedule, without the expected failures"
  exit 1
fi
echo "PASS: bank_proof.py rejects the serial separation schedule"
