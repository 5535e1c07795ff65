#!/usr/bin/env bash
# the butterfly equivalence must fail on an inverse y0 that adds a row of the
# product
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${PROOF_WORK:-build/proof}/bad/butterfly-equivalence
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

cp -r "${BUTTERFLY_RTL:-rtl}" "$work/rtl"
if ! patch -s -p1 -d "$work" < tests/bad/butterfly_equivalence_wrong_rows.patch; then
  echo "FAIL: the wrong-rows patch does not apply"
  exit 1
fi

BUTTERFLY_RTL="$work/rtl" PROOF_WORK="$work" scripts/butterfly_equivalence.sh "$@" > "$work/check.log" 2>&1
result=$?
cat "$work/check.log"
if [ $result -eq 0 ] || [ "$(grep -c "^TAKES_PRODUCT=[01]: FAIL after .* differs in cycle" "$work/check.log")" -ne 2 ]; then
  echo "FAIL: the butterfly equivalence did not fail on the wrong rows"
  exit 1
fi
echo "PASS: the butterfly equivalence rejects the wrong rows"
