#!/usr/bin/env bash
# runs every CI step, even after a failure, and fails at the end if any step failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 40 "$log"
    fi
}

signoff_step() {
    # signoff prints its verdict last; PARTIAL is the best verdict of --only and --early
    local log=build/ci/$1.log
    shift
    signoff run signoff/cdeq_engine.toml "$@" 2>&1 | tee "$log.full"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$log.full" | grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)' || return 1
    return "$status"
}

step lock signoff lock
step signoff-function signoff_step signoff-function --only lock,design,bench,coverage,mutants --out build/signoff-function
step model make model
step proof make proof
step unit make unit
step four-state make four-state
step place make place
step early signoff_step early --early build/flow/results/asap7/cdeq_engine/base/3_place.odb --out build/signoff-early
step floorplan make floorplan-checks
step vt-mix make vt-mix
step bad-inputs bash -c 'tests/bad/four_state_rresp_unreset.sh && tests/bad/vt_mix_slvt_heavy.sh'

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
