#!/usr/bin/env bash
# Runs CI's targets in lanes side by side, each lane's targets in turn, and ends with one summary line
#
# Each argument is a lane: its targets separated by spaces. A lane goes on
# after a failed target. Each target writes build/ci/TARGET.log, which is
# printed whole when the target fails and by its last lines when it passes.
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.result
start_all=$(date +%s)

run_lane() {
    local target start rc
    for target in $1; do
        start=$(date +%s)
        make --no-print-directory "$target" > "$out/$target.log" 2>&1
        rc=$?
        echo "$rc $(( $(date +%s) - start )) $(( $(date +%s) - start_all ))" > "$out/$target.result"
        if [ "$rc" = 0 ]; then
            echo "==== $target: PASS ($(( $(date +%s) - start )) s, at $(( $(date +%s) - start_all )) s)"
        else
            echo "==== $target: FAIL ($(( $(date +%s) - start )) s, at $(( $(date +%s) - start_all )) s)"
        fi
    done
}

lanes=("$@")
for lane in "${lanes[@]}"; do
    run_lane "$lane" &
done
wait

passed=0
failed=0
failures=()
for lane in "${lanes[@]}"; do
    for target in $lane; do
        echo "==== make $target"
        if [ ! -f "$out/$target.result" ]; then
            echo "no result: the target did not finish"
            failed=$((failed + 1)); failures+=("$target")
            continue
        fi
        read -r rc seconds at < "$out/$target.result"
        if [ "$rc" = 0 ]; then
            tail -n 15 "$out/$target.log"
            echo "==== $target: PASS ($seconds s, finished at $at s)"
            passed=$((passed + 1))
        else
            cat "$out/$target.log"
            echo "==== $target: FAIL ($seconds s, finished at $at s)"
            failed=$((failed + 1)); failures+=("$target")
        fi
    done
done
[ "$failed" -eq 0 ] || echo "failed targets: ${failures[*]}"
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start_all )) s"
[ "$failed" -eq 0 ]
