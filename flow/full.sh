#!/usr/bin/env bash
# Full-size runs: place and route on every seed beside the full-frame and
# full-length simulations of both mappings, then the checks that read the
# committed seed's run
#
# Every target runs even when another fails, its output goes to
# build/full/TARGET.log, and the run fails if any target fails.
cd "$(dirname "$0")/.."
out=build/full
mkdir -p "$out"
start=$(date +%s)
status=0

run() {
    local target=$1 begin
    begin=$(date +%s)
    if make --no-print-directory "$target" > "$out/$target.log" 2>&1; then
        echo "==== $target: PASS ($(( $(date +%s) - begin )) s, at $(( $(date +%s) - start )) s)"
    else
        echo "==== $target: FAIL ($(( $(date +%s) - begin )) s, at $(( $(date +%s) - start )) s)"
        return 1
    fi
}

# Place and route beside the simulations, which need about a core each. The
# full-length runs on the ASIC mapping go beside the FPGA ones, because the
# full ring fill alone takes most of an hour in each.
run pnr-seeds &
pnr=$!
run sim-long-asic &
asic=$!
run sim-full || status=1
run sim-long || status=1
run sim-netlist || status=1
wait $asic || status=1
wait $pnr || status=1

# the committed seed's bitstream and its routed checks
run pnr || status=1
run crossing-check || status=1
run io-register-check || status=1

for target in pnr-seeds sim-full sim-long sim-long-asic sim-netlist pnr crossing-check io-register-check; do
    echo "==== $target"
    tail -n 25 "$out/$target.log"
done
echo "full: $([ $status = 0 ] && echo PASS || echo FAIL) in $(( $(date +%s) - start )) s"
exit $status
