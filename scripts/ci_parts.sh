#!/usr/bin/env bash
# Runs the CI parts side by side, each as a make target with its own log, and
# prints one line of totals. Exits non-zero when any part fails.
set -u
log_dir=${CI_DIR:-build/ci}
mkdir -p "$log_dir"

declare -A pids
for part in "$@"; do
    make "$part" > "$log_dir/$part.log" 2>&1 &
    pids[$part]=$!
done

passed=0
failed=0
for part in "$@"; do
    if wait "${pids[$part]}"; then
        echo "PASS $part"
        passed=$((passed + 1))
    else
        echo "FAIL $part (last lines of $log_dir/$part.log follow)"
        tail -40 "$log_dir/$part.log"
        failed=$((failed + 1))
    fi
done

# sign-off verdicts, for the record
grep -h "^SIGNOFF" "$log_dir"/*.log 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
