#!/usr/bin/env bash
# the half select equivalence must fail on a drain port copy that resets to
# the other half, in the sequencer and in cdeq_engine, and on bank 5 writing
# by the drain port copy, in cdeq_engine alone; both at both package values
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${PROOF_WORK:-build/proof}/bad/half-select-equivalence
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
status=0

# rejected NAME runs the check on rtl/ with tests/bad/half_select_NAME.patch
# and returns 0 when the check fails
rejected() {
  local name=$1 result
  cp -r "${HALF_SELECT_RTL:-rtl}" "$work/$name"
  if ! patch -s -p2 -d "$work/$name" < "tests/bad/half_select_$name.patch"; then
    echo "FAIL: the $name patch does not apply"
    return 1
  fi
  HALF_SELECT_RTL="$work/$name" PROOF_WORK="$work/$name-proof" scripts/half_select_equivalence.sh > "$work/$name.log" 2>&1
  result=$?
  cat "$work/$name.log"
  [ $result -ne 0 ]
}

# unproven NAME LEVEL PATTERN counts the package values at which LEVEL left PATTERN unproven
unproven() {
  local value count=0
  for value in 4 2; do
    if grep -qE "^ +Unproven [$]equiv [^ ]+ \\\\$3" "$work/$1-proof/half-select-equivalence/b$value/$2_status.txt" 2> /dev/null; then
      count=$((count + 1))
    fi
  done
  echo $count
}

if ! rejected drain_port_reset || [ "$(unproven drain_port_reset sequencer 'drain_port_half_gold ')" -ne 2 ] \
   || [ "$(unproven drain_port_reset engine 'pass_sequencer\.drain_port_half_gold ')" -ne 2 ]; then
  echo "FAIL: the check did not fail on the reset value of the drain port copy"
  status=1
fi

if ! rejected bank_copy || [ "$(grep -c "^B=[24] pass_sequencer: PASS" "$work/bank_copy.log")" -ne 2 ] \
   || [ "$(unproven bank_copy engine 'bank_5\.regfile\.wdata_in_gold ')" -ne 2 ]; then
  echo "FAIL: the check did not fail on bank 5 writing by the drain port copy"
  status=1
fi

if [ $status -ne 0 ]; then
  exit 1
fi
echo "PASS: the half select equivalence rejects a wrong copy in the sequencer and a wrong copy at a bank"
