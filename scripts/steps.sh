# step NAME COMMAND... runs one step into build/LOG_FOLDER/NAME.log and goes on after a failure
passed=0
failed=0
failures=()
step_logs=${step_logs:-build/ci}
mkdir -p "$step_logs"

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "$step_tag: $name: $*"
    "$@" >"$step_logs/$name.log" 2>&1
    step_result "$name" $? $((SECONDS - start))
}

# step_result NAME STATUS SECONDS counts a finished step
step_result() {
    local name=$1
    local log=$step_logs/$name.log
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "$step_tag: $name passed in $3 s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$step_tag: $name FAILED in $3 s; last lines of $log:"
        tail -n 40 "$log"
    fi
}

# step_start NAME COMMAND... runs a step in the background, and step_wait NAME... counts it
declare -A step_pids=()

step_start() {
    local name=$1
    shift
    echo "$step_tag: $name: $*"
    rm -f "$step_logs/$name.seconds"
    (
        start=$SECONDS
        "$@" </dev/null >"$step_logs/$name.log" 2>&1
        status=$?
        echo $((SECONDS - start)) >"$step_logs/$name.seconds"
        exit $status
    ) &
    step_pids[$name]=$!
    trap steps_stop INT TERM
}

step_wait() {
    local name status
    for name in "$@"; do
        wait "${step_pids[$name]}"
        status=$?
        unset "step_pids[$name]"
        step_result "$name" $status "$(cat "$step_logs/$name.seconds" 2>/dev/null || echo '?')"
    done
}

# Background steps ignore an interrupt, as bash starts them, so the whole
# process tree under this shell is ended here; the flow would otherwise run on.
steps_stop() {
    trap '' INT TERM
    echo "$step_tag: stopped, with ${!step_pids[*]} still running"
    kill -TERM $(steps_tree $$) 2>/dev/null
    exit 130
}

steps_tree() {
    local child
    for child in $(ps -o pid= --ppid "$1"); do
        steps_tree "$child"
        echo "$child"
    done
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
