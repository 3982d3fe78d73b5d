#!/bin/bash
# run_scenarios.sh BINARY FRAME_COLUMNS JOBS TIMEOUT COVERAGE_DIR SCENARIO...
set -u

binary=$1
frame_columns=$2
jobs=$3
limit=$4
coverage=$5
shift 5
log_dir=${LOG_DIR:-${coverage:-$(dirname "$binary")/logs}}
mkdir -p "$log_dir"
known_misses=${KNOWN_MISSES:-tests/cases/known_misses.txt}

run_one() {
    local scenario=$1 name log start rc
    name=$(basename "$scenario" .scn)
    log=$log_dir/$name.log
    start=$(date +%s.%N)
    timeout -k 10 "$limit" "$binary" +scenario="$scenario" ${coverage:+"+coverage=$coverage/$name.dat"} > "$log" 2>&1
    rc=$?
    echo "$rc $(echo "$(date +%s.%N) - $start" | bc)" > "$log_dir/$name.status"
    # With STOP_AT_FAILURE set, xargs starts no further scenario after the first
    # failure of one that is not a listed miss, since one failure decides the run.
    if [ -n "${STOP_AT_FAILURE:-}" ] && { [ "$rc" != 0 ] || ! grep -q '^tb: RESULT PASS$' "$log"; } \
        && ! grep -q -x -E "$name([[:space:]].*)?" "$known_misses" 2>/dev/null; then
        return 255
    fi
}
export -f run_one
export binary limit coverage log_dir known_misses

selected=()
failed=0
passed=0
missed=0

# Known misses: a scenario name and its reason on each line. A listed
# scenario is run, and only its failure is expected.
declare -A listed=()
if [ ! -f "$known_misses" ]; then
    echo "FAIL  no list of known misses at $known_misses"
    failed=$((failed + 1))
else
    number=0
    while IFS= read -r line || [ -n "$line" ]; do
        number=$((number + 1))
        line=${line%%#*}
        read -r name reason <<< "$line"
        [ -n "${name:-}" ] || continue
        if [ -z "${reason:-}" ]; then
            echo "FAIL  $name  listed at $known_misses:$number without a reason"
            failed=$((failed + 1))
        elif [ ! -f "$(dirname "$known_misses")/$name.scn" ]; then
            echo "FAIL  $name  listed at $known_misses:$number, but there is no such scenario"
            failed=$((failed + 1))
        else
            listed[$name]=$reason
        fi
    done < "$known_misses"
fi

# With several scenarios, only those of the build's frame size are run.
for scenario in "$@"; do
    name=$(basename "$scenario" .scn)
    rm -f "$log_dir/$name.status" "$log_dir/$name.log"
    if [ ! -f "$scenario" ]; then
        echo "FAIL  $name  no such file"
        failed=$((failed + 1))
        continue
    fi
    if [ ! -x "$binary" ]; then
        echo "FAIL  $name  testbench not built"
        failed=$((failed + 1))
        continue
    fi
    if [ $# -gt 1 ]; then
        wanted=$("$binary" +scenario="$scenario" +frame_columns 2>&1 | tail -1)
        if ! [[ $wanted =~ ^[0-9]+$ ]]; then
            echo "FAIL  $name  scenario not readable: $wanted"
            failed=$((failed + 1))
            continue
        fi
        if [ "$wanted" != "$frame_columns" ]; then
            echo "----  $name  FRAME_COLUMNS=$wanted, not part of this run"
            continue
        fi
    fi
    selected+=("$scenario")
done

# runs
if [ ${#selected[@]} -gt 0 ]; then
    printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}
fi

# results
for scenario in "${selected[@]}"; do
    name=$(basename "$scenario" .scn)
    log=$log_dir/$name.log
    if [ ! -f "$log_dir/$name.status" ]; then
        echo "FAIL  $name  not run"
        failed=$((failed + 1))
        continue
    fi
    read -r rc seconds < "$log_dir/$name.status"
    simulated=$(sed -n 's/^tb: ended at \([0-9.]*\) us$/\1/p' "$log")
    rate=""
    if [ -n "$simulated" ]; then
        rate=$(printf '%.1f us simulated, %.2f us/s' "$simulated" "$(echo "$simulated / $seconds" | bc -l)")
    fi
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ "$rc" = 0 ] && grep -q '^tb: RESULT PASS$' "$log" && [[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        if [ -n "${listed[$name]+listed}" ]; then
            printf 'FAIL  %s  %.0f s, listed miss now passes: take it off the list\n' "$name" "$seconds"
            failed=$((failed + 1))
            continue
        fi
        printf 'PASS  %s  %.0f s, %s\n' "$name" "$seconds" "$rate"
        passed=$((passed + 1))
        continue
    fi
    if [ "$rc" = 124 ] || [ "$rc" = 137 ]; then
        reason="timed out after $limit s"
    elif grep -q 'stopped by an RTL assertion' "$log"; then
        reason="RTL assertion: $(grep -m1 -E '%Error|%Fatal' "$log")"
    elif [ "$rc" -gt 128 ]; then
        reason="crashed with signal $((rc - 128))"
    else
        reason="model: ${summary:-no report}, $(grep -m1 -E '^tb: [0-9]+ testbench errors$' "$log" | sed 's/^tb: //')"
    fi
    if [ -n "${listed[$name]+listed}" ]; then
        printf 'MISS (listed)  %s  %.0f s, %s  %s\n' "$name" "$seconds" "$reason" "$rate"
        printf '               %s\n' "${listed[$name]}"
        missed=$((missed + 1))
        continue
    fi
    printf 'FAIL  %s  %.0f s, %s  %s\n' "$name" "$seconds" "$reason" "$rate"
    failed=$((failed + 1))
done

if [ $((passed + failed + missed)) -eq 0 ]; then
    echo "no scenario was run"
    failed=1
fi
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
