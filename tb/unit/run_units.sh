#!/usr/bin/env bash
# Unit benches in Icarus; every bench must print exactly one PASS line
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
        && grep -q "^PASS" "$log" && ! grep -q -E "^(FAIL|ERROR)" "$log"; then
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
    run "member_framer_$columns" -Ptb_framer.FRAME_COLUMNS=$columns tb/unit/tb_framer.v rtl/core/member_framer.v rtl/common/reset_branch.v
done
run deskew_buffer tb/unit/tb_deskew.v rtl/core/deskew_buffer.v rtl/asic/sram_2kx9.v rtl/common/reset_branch.v
run lane_receiver tb/unit/tb_lane.v rtl/lane/lane_receiver.v rtl/common/reset_branch.v
run lane_monitor tb/unit/tb_monitor.v rtl/core/lane_monitor.v rtl/common/clock_activity.v rtl/common/sync_bit.v rtl/common/reset_branch.v
run core_registers tb/unit/tb_regs.v rtl/core/core_registers.v rtl/core/counter_bank.v rtl/asic/sram_512x36.v \
    rtl/common/register_crossing.v rtl/common/reset_branch.v
run counter_bank tb/unit/tb_counter_bank.v rtl/core/core_registers.v rtl/core/counter_bank.v rtl/asic/sram_512x36.v \
    rtl/common/reset_branch.v

# The FIFO bench must catch a read side that ignores the write side's reset.
mkdir -p "$out/broken"
sed -e 's/read_open            <= ~write_reset_meta \& ~write_closed_meta;/read_open            <= ~write_closed_meta;/' \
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

# The counter bench must catch an event lost in the cycle that its count is taken.
sed -e "s/{9'd0, step};/{9'd0, (visit_address == WORD) ? 5'd0 : step};/" \
    rtl/core/counter_bank.v > "$out/broken/counter_bank.v"
if cmp -s rtl/core/counter_bank.v "$out/broken/counter_bank.v"; then
    failed=$((failed + 1)); echo "FAIL  counter_bank_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_counters.vvp" tb/unit/tb_counter_bank.v rtl/core/core_registers.v \
        "$out/broken/counter_bank.v" rtl/asic/sram_512x36.v rtl/common/reset_branch.v > "$out/broken_counters.log" 2>&1
    vvp -n "$out/broken_counters.vvp" >> "$out/broken_counters.log" 2>&1
    if grep -q "^FAIL" "$out/broken_counters.log"; then
        passed=$((passed + 1)); echo "PASS  counter_bank_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  counter_bank_broken (bench missed the planted fault)"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
