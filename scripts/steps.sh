# step NAME COMMAND... runs one step into build/LOG_FOLDER/NAME.log and goes on after a failure
passed=0
failed=0
failures=()
step_logs=${step_logs:-build/ci}
mkdir -p "$step_logs"

step() {
    local name=$1
    shift
    local log=$step_logs/$name.log
    local start=$SECONDS
    echo "$step_tag: $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "$step_tag: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$step_tag: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 40 "$log"
    fi
}

# signoff prints its verdict last
signoff_step() {
    local log=$step_logs/$1.log
    local verdicts=$2
    shift 2
    signoff run signoff/cdeq_engine.toml "$@" 2>&1 | tee "$log.full"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$log.full" | grep -q -E "^SIGNOFF ($verdicts) " || return 1
    return "$status"
}

steps_end() {
    echo "$step_tag: failed steps: ${failures[*]:-none}"
    echo "$step_tag: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
