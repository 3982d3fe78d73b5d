#!/usr/bin/env bash
# Runs each CI target in turn, keeps going after a failure, and ends with one summary line
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
for target in "$@"; do
    start=$(date +%s)
    echo "==== make $target"
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "==== $target: PASS ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "==== $target: FAIL ($(( $(date +%s) - start )) s)"
    fi
done
[ "$failed" -eq 0 ] || echo "failed targets: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
