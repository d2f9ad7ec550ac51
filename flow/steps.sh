# Step runner for flow/ci.sh and flow/signoff.sh: each step logs to
# $STEP_LOGS/NAME.log, and a failed step shows its last lines and lets the
# rest go on.
passed=0
failed=0
failures=()
mkdir -p "$STEP_LOGS"

step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "== $name"
    if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $STEP_LOGS/$name.log:"
        tail -25 "$STEP_LOGS/$name.log" | sed 's/^/   | /'
    fi
}

finish_steps() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
