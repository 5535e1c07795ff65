#!/usr/bin/env bash
# two SLVT cells in five must fail the Vt mix check
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/checks}/vt-mix-bad
mkdir -p "$work"
python3 scripts/vt_mix.py tests/bad/vt_mix_slvt_heavy.v > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -ne 1 ] || ! grep -q "^MISS: SLVT is 40.0%" "$work/check.log"; then
  echo "FAIL: vt_mix.py exited $status on the SLVT-heavy netlist, without the expected miss"
  exit 1
fi
echo "PASS: vt_mix.py rejects the SLVT-heavy netlist"
