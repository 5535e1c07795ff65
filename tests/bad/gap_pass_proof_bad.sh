#!/usr/bin/env bash
# the gap-end proof must fail on a sequencer whose compute half resets to 1,
# and on a lane harness that feeds the other controls to a valid operation
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${PROOF_WORK:-build/proof}/bad
mkdir -p "$work"
status=0

PROOF_WORK="$work/half" GAP_PASS_STEPS=sequencer scripts/gap_pass_proof.sh \
  tests/bad/gap_pass_proof_half.patch > "$work/half.log" 2>&1
result=$?
cat "$work/half.log"
if [ $result -eq 0 ] || ! grep -q "^sequencer: FAIL after" "$work/half.log"; then
  echo "FAIL: the sequencer proof did not fail on the reset value of the compute half"
  status=1
fi

PROOF_WORK="$work/leak" GAP_PASS_STEPS=lanes scripts/gap_pass_proof.sh \
  tests/proof/gap_pass_hold.patch tests/bad/gap_pass_proof_leak.patch > "$work/leak.log" 2>&1
result=$?
cat "$work/leak.log"
if [ $result -eq 0 ] || ! grep -q "^lanes, pair 0: FAIL after" "$work/leak.log"; then
  echo "FAIL: the lane proof did not fail on a valid operation with the other mode"
  status=1
fi

if [ $status -ne 0 ]; then
  exit 1
fi
echo "PASS: the gap-end proof rejects both faulty inputs"
