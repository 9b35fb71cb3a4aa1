#!/bin/bash
# Runs our own checks as sign-off counts them: each as a make target with its
# own log, failing on a miss unless signoff/pending lists it under the
# target's name. A listed check that passes fails too, so that its row goes.
set -u
log_dir=${CHECKS_DIR:-build/checks}/logs
pending=${PENDING:-signoff/pending}
mkdir -p "$log_dir"
if [ ! -f "$pending" ]; then
    echo "own checks: missing $pending"
    exit 1
fi

failed=0
for check in "$@"; do
    listed=$(awk -v key="$check" '$1 == key { print "yes"; exit }' "$pending")
    if ${MAKE:-make} "$check" > "$log_dir/$check.log" 2>&1; then
        if [ -n "$listed" ]; then
            echo "FAIL $check: passes, but $pending lists it; remove the row"
            failed=$((failed + 1))
        else
            echo "PASS $check"
        fi
        continue
    fi
    tail -20 "$log_dir/$check.log"
    if [ -n "$listed" ]; then
        echo "OPEN $check: fails as listed in $pending, see $log_dir/$check.log"
    else
        echo "FAIL $check: a miss that $pending does not list, see $log_dir/$check.log"
        failed=$((failed + 1))
    fi
done
echo "own checks: $# run, $failed failed"
[ "$failed" -eq 0 ]
