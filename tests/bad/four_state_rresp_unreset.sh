#!/usr/bin/env bash
# the read response register without its reset must fail the four-state check
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/checks}/four-state-bad
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if ! patch -s -p1 -d "$work" < tests/bad/four_state_rresp_unreset.patch; then
  echo "FAIL: the patch does not apply"
  exit 1
fi

scripts/four_state.sh --rtl-dir "$work/rtl" --work "$work" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -ne 1 ] || ! grep -q "^MISS: s_axi_rresp unknown" "$work/check.log"; then
  echo "FAIL: four_state.sh exited $status on the unreset response, without the expected miss"
  exit 1
fi
echo "PASS: four_state.sh rejects the unreset response"
