#!/bin/bash
# every check must reject its kept bad input with the expected message, not merely exit non-zero
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
passed=0
failed=0

expect() {
    local want_status=$1
    local pattern=$2
    shift 2
    local output
    output=$("$@" 2>&1)
    local status=$?
    if [ "$status" -eq "$want_status" ] && grep -qE "$pattern" <<< "$output"; then
        echo "pass $*"
        passed=$((passed + 1))
    else
        echo "FAIL $* (exit $status, no line matching '$pattern')"
        failed=$((failed + 1))
    fi
}

expect 1 'mismatch t=10:' model/check_twiddle_rom.sh tests/bad/twiddle_rom_corrupt_entry.sv
expect 0 '^caught degenerate-quad' python3 model/check_model.py --faults tests/bad/model_faults.txt
expect 1 'forward +FAIL .*bank conflicts [1-9]' python3 scripts/bank_proof.py --mapping tests/bad/bank_map_low_bits.txt
expect 1 'forward +FAIL .*data errors [1-9][0-9]*, hazards [1-9]' python3 scripts/bank_proof.py --butterflies 4 --latency 100
expect 1 'load/drain FAIL any timing: [1-9]' python3 scripts/bank_proof.py --butterflies 4 --no-loader-guard
expect 0 '^PASS: bank_proof.py rejects' tests/bad/bank_proof_serial_separation.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
