#!/usr/bin/env bash
# the write mask proof must fail with a counterexample on a sequencer whose
# first word of each stage 1 cycle is written as its low half alone
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${PROOF_WORK:-build/proof}/bad/write-mask
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

cp -r "${WRITE_MASK_RTL:-rtl}" "$work/rtl"
if ! patch -s -p2 -d "$work/rtl" < tests/bad/write_mask_lone_half.patch; then
  echo "FAIL: the lone half patch does not apply to rtl/pass_sequencer.sv"
  exit 1
fi

WRITE_MASK_RTL="$work/rtl" PROOF_WORK="$work" scripts/write_mask_proof.sh > "$work/check.log" 2>&1
result=$?
cat "$work/check.log"
if [ $result -eq 0 ] \
   || ! grep -qE "^prove: FAIL after [0-9]+ s, counterexample to bank\[[4-7]\]\.whole_word at step [0-9]+," "$work/check.log" \
   || ! grep -q "^cover: PASS" "$work/check.log"; then
  echo "FAIL: the write mask proof did not find the lone half-word write"
  exit 1
fi
echo "PASS: the write mask proof rejects a compute write of one half-word"
