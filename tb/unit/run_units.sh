#!/usr/bin/env bash
# Unit benches in Icarus, and the group path in Verilator; every bench must print exactly one PASS line
set -u
cd "$(dirname "$0")/../.."
out=build/unit
mkdir -p "$out"
passed=0
failed=0

run() {
    local name=$1; shift
    local log="$out/$name.log"
    if iverilog -g2005 -o "$out/$name.vvp" "$@" > "$log" 2>&1 && vvp -n "$out/$name.vvp" >> "$log" 2>&1 \
        && grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        passed=$((passed + 1)); echo "PASS  $name"
    else
        failed=$((failed + 1)); echo "FAIL  $name (see $log)"
    fi
}

# async FIFO: each side reset alone in mid-traffic, both memories
for config in "8 4 registers 20.0 11.1" "8 4 registers 11.1 20.0" "144 9 sram 20.0 10.0" "144 9 sram 10.0 20.0" "8 11 sram 20.0 11.1"; do
    set -- $config
    run "async_fifo_$1x$2_$3_$4" -Ptb_async_fifo.WIDTH=$1 -Ptb_async_fifo.DEPTH_LOG2=$2 \
        -Ptb_async_fifo.MEMORY=\"$3\" -Ptb_async_fifo.WPERIOD=$4 -Ptb_async_fifo.RPERIOD=$5 \
        tb/unit/tb_async_fifo.v rtl/common/*.v rtl/asic/*.v
done

for columns in 64 256; do
    run "member_framer_$columns" -Ptb_framer.FRAME_COLUMNS=$columns tb/unit/tb_framer.v rtl/core/member_framer.v
done
run deskew_buffer tb/unit/tb_deskew.v rtl/core/deskew_buffer.v rtl/asic/sram_2kx9.v
run lane_receiver tb/unit/tb_lane.v rtl/lane/lane_receiver.v
run lane_monitor tb/unit/tb_monitor.v rtl/core/lane_monitor.v rtl/common/clock_activity.v rtl/common/sync_bit.v
run core_registers tb/unit/tb_regs.v rtl/core/core_registers.v rtl/common/register_crossing.v

# The group path bench runs in Verilator, because Icarus needs more than a
# quarter of an hour for the crossbar's per-bit logic.
group_path_sources="rtl/core/member_overhead.v rtl/core/column_crossbar.v rtl/core/crc8.v rtl/common/reset_branch.v"

run_verilator() {
    local name=$1; shift
    local log="$out/$name.log"
    rm -rf "$out/$name"
    if verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-WIDTH --top-module tb_group_path -Mdir "$out/$name" "$@" > "$log" 2>&1 \
        && "$out/$name/Vtb_group_path" >> "$log" 2>&1; then :; fi
}

run_verilator group_path tb/unit/tb_group_path.v rtl/core/group_resequencer.v $group_path_sources
if grep -q "^PASS" "$out/group_path.log" && ! grep -q -E "^(FAIL|ERROR)" "$out/group_path.log"; then
    passed=$((passed + 1)); echo "PASS  group_path"
else
    failed=$((failed + 1)); echo "FAIL  group_path (see $out/group_path.log)"
fi

# The group path bench must catch an APPLY that takes a member out of frame
# since the CRC byte, which the reader may already hold out as idle.
mkdir -p "$out/broken"
sed -e 's/(active_next & (~member_in | left)) == 16.h0;/(active_next \& ~member_in) == 16'"'"'h0;/' \
    rtl/core/group_resequencer.v > "$out/broken/group_resequencer.v"
if cmp -s rtl/core/group_resequencer.v "$out/broken/group_resequencer.v"; then
    failed=$((failed + 1)); echo "FAIL  group_path_broken (the planted change no longer applies)"
else
    run_verilator group_path_broken tb/unit/tb_group_path.v "$out/broken/group_resequencer.v" $group_path_sources
    if grep -q "^FAIL" "$out/group_path_broken.log" && grep -q "active but held out" "$out/group_path_broken.log"; then
        passed=$((passed + 1)); echo "PASS  group_path_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  group_path_broken (bench missed the planted fault)"
    fi
fi

# The FIFO bench must catch a read side that ignores the write side's reset.
sed -e 's/wire read_fifo_reset = read_reset | write_reset_at_read;/wire read_fifo_reset = read_reset;/' \
    -e 's/end else if (write_reset_at_read) begin/end else if (1'"'"'b0) begin/' \
    rtl/common/async_fifo.v > "$out/broken/async_fifo.v"
if cmp -s rtl/common/async_fifo.v "$out/broken/async_fifo.v"; then
    failed=$((failed + 1)); echo "FAIL  async_fifo_broken (the planted change no longer applies)"
else
    broken_sources=$(ls rtl/common/*.v | grep -v async_fifo.v)
    iverilog -g2005 -o "$out/broken.vvp" -Ptb_async_fifo.WIDTH=8 -Ptb_async_fifo.DEPTH_LOG2=4 \
        tb/unit/tb_async_fifo.v "$out/broken/async_fifo.v" $broken_sources rtl/asic/*.v > "$out/broken.log" 2>&1
    vvp -n "$out/broken.vvp" >> "$out/broken.log" 2>&1
    if grep -q "^FAIL" "$out/broken.log"; then
        passed=$((passed + 1)); echo "PASS  async_fifo_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  async_fifo_broken (bench missed the planted fault)"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
