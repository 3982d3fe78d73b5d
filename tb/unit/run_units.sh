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
        && grep -q "^PASS" "$log" && ! grep -q -E "^(FAIL|ERROR)" "$log"; then
        passed=$((passed + 1)); echo "PASS  $name"
    else
        failed=$((failed + 1)); echo "FAIL  $name (see $log)"
    fi
}

# async FIFO: each side reset alone in mid-traffic, both memories, the SRAM
# form with its output register as trace capture uses it, and the head in
# the SRAM macro as the client FIFOs have it, against a twin with the head in
# flops. The last two also run on the block RAM of the FPGA mapping, through
# the DP16KD model of the netlist run.
for config in "8 4 registers 20.0 11.1 0 0" "8 4 registers 11.1 20.0 0 0" "144 9 sram 20.0 10.0 0 0" "144 9 sram 10.0 20.0 0 0" \
    "8 11 sram 20.0 11.1 0 0" "36 9 sram 11.1 10.0 1 0" "36 9 sram 10.0 20.0 1 0" \
    "144 9 sram 20.0 10.0 0 1" "144 9 sram 10.0 20.0 0 1" "144 9 sram 20.0 10.0 0 1 block" "144 9 sram 10.0 20.0 0 1 block"; do
    set -- $config
    name="async_fifo_$1x$2_$3_$4"
    [ "$6" = 1 ] && name="${name}_output_register"
    [ "$7" = 1 ] && name="${name}_head_in_sram"
    mapping=""
    [ "${8:-}" = block ] && { name="${name}_block_ram"; mapping="-DSYNTHESIS tb/netlist/DP16KD.v"; }
    run "$name" -Ptb_async_fifo.WIDTH=$1 -Ptb_async_fifo.DEPTH_LOG2=$2 \
        -Ptb_async_fifo.MEMORY=\"$3\" -Ptb_async_fifo.WPERIOD=$4 -Ptb_async_fifo.RPERIOD=$5 \
        -Ptb_async_fifo.OUTPUT_REGISTER=$6 -Ptb_async_fifo.HEAD_IN_SRAM=$7 $mapping \
        tb/unit/tb_async_fifo.v rtl/common/*.v rtl/asic/*.v
done

for columns in 64 256; do
    run "member_framer_$columns" -Ptb_framer.FRAME_COLUMNS=$columns tb/unit/tb_framer.v rtl/core/member_framer.v rtl/common/reset_branch.v \
        rtl/asic/clock_gate.v rtl/asic/clock_gate_check.v
done
run sram tb/unit/tb_sram.v rtl/asic/sram_2kx9.v rtl/asic/sram_512x36.v
run deskew_buffer tb/unit/tb_deskew.v rtl/core/deskew_buffer.v rtl/asic/sram_2kx9.v rtl/common/reset_branch.v \
    rtl/asic/clock_gate.v rtl/asic/clock_gate_check.v
run lane_receiver tb/unit/tb_lane.v rtl/lane/lane_receiver.v rtl/common/reset_branch.v
run lane_monitor tb/unit/tb_monitor.v rtl/core/lane_monitor.v rtl/common/clock_activity.v rtl/common/sync_bit.v rtl/common/reset_branch.v
run core_registers tb/unit/tb_regs.v rtl/core/core_registers.v rtl/core/counter_bank.v rtl/core/peak_store.v \
    rtl/asic/sram_512x36.v rtl/common/register_crossing.v rtl/common/reset_branch.v
run counter_bank tb/unit/tb_counter_bank.v rtl/core/core_registers.v rtl/core/counter_bank.v rtl/core/peak_store.v \
    rtl/asic/sram_512x36.v rtl/common/reset_branch.v
run peak_store tb/unit/tb_peak_store.v rtl/core/core_registers.v rtl/core/counter_bank.v rtl/core/peak_store.v \
    rtl/asic/sram_512x36.v rtl/common/reset_branch.v
run group_reader_skew tb/unit/tb_group_reader_skew.v rtl/core/group_reader.v rtl/common/reset_branch.v \
    rtl/asic/clock_gate.v rtl/asic/clock_gate_check.v

# The group path bench runs in Verilator, because Icarus needs more than a
# quarter of an hour for the crossbar's per-bit logic.
group_path_sources="rtl/core/member_overhead.v rtl/core/column_crossbar.v rtl/core/crc8.v rtl/common/reset_branch.v
    rtl/asic/clock_gate.v rtl/asic/clock_gate_check.v"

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
broken_sources=$(ls rtl/common/*.v | grep -v async_fifo.v)
sed -e 's/read_open            <= ~write_reset_meta \& ~write_closed_meta;/read_open            <= ~write_closed_meta;/' \
    -e 's/end else if (write_reset_at_read) begin/end else if (1'"'"'b0) begin/' \
    rtl/common/async_fifo.v > "$out/broken/async_fifo.v"
if cmp -s rtl/common/async_fifo.v "$out/broken/async_fifo.v"; then
    failed=$((failed + 1)); echo "FAIL  async_fifo_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken.vvp" -Ptb_async_fifo.WIDTH=8 -Ptb_async_fifo.DEPTH_LOG2=4 \
        tb/unit/tb_async_fifo.v "$out/broken/async_fifo.v" $broken_sources rtl/asic/*.v > "$out/broken.log" 2>&1
    vvp -n "$out/broken.vvp" >> "$out/broken.log" 2>&1
    if grep -q "^FAIL" "$out/broken.log"; then
        passed=$((passed + 1)); echo "PASS  async_fifo_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  async_fifo_broken (bench missed the planted fault)"
    fi
fi

# It must also catch a FIFO that takes the other side's pointer into its flags
# one flop after the synchronizer, once a reset is caught two edges late.
sed -e 's/from_gray(read_gray_delayed)/from_gray(read_gray_at_write)/' \
    -e 's/from_gray(write_gray_delayed)/from_gray(write_gray_at_read)/' \
    -e 's/write_gray_delayed != /write_gray_at_read != /g' \
    rtl/common/async_fifo.v > "$out/broken/async_fifo_single_edge.v"
if cmp -s rtl/common/async_fifo.v "$out/broken/async_fifo_single_edge.v"; then
    failed=$((failed + 1)); echo "FAIL  async_fifo_single_edge_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_single_edge.vvp" -Ptb_async_fifo.WIDTH=8 -Ptb_async_fifo.DEPTH_LOG2=4 \
        tb/unit/tb_async_fifo.v "$out/broken/async_fifo_single_edge.v" $broken_sources rtl/asic/*.v \
        > "$out/broken_single_edge.log" 2>&1
    vvp -n "$out/broken_single_edge.vvp" >> "$out/broken_single_edge.log" 2>&1
    if grep -q "^FAIL" "$out/broken_single_edge.log" && grep -q "head word" "$out/broken_single_edge.log"; then
        passed=$((passed + 1)); echo "PASS  async_fifo_single_edge_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  async_fifo_single_edge_broken (bench missed the planted fault)"
    fi
fi

# It must also catch an output register that takes every read, and so
# overwrites the word that waits there for the head.
sed -e 's/if (staged_load)$/if (prefetch_valid)/' rtl/common/async_fifo.v > "$out/broken/async_fifo_output_register.v"
if cmp -s rtl/common/async_fifo.v "$out/broken/async_fifo_output_register.v"; then
    failed=$((failed + 1)); echo "FAIL  async_fifo_output_register_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_output_register.vvp" -Ptb_async_fifo.WIDTH=36 -Ptb_async_fifo.DEPTH_LOG2=9 \
        -Ptb_async_fifo.MEMORY=\"sram\" -Ptb_async_fifo.WPERIOD=11.1 -Ptb_async_fifo.RPERIOD=10.0 \
        -Ptb_async_fifo.OUTPUT_REGISTER=1 tb/unit/tb_async_fifo.v "$out/broken/async_fifo_output_register.v" \
        $broken_sources rtl/asic/*.v > "$out/broken_output_register.log" 2>&1
    vvp -n "$out/broken_output_register.vvp" >> "$out/broken_output_register.log" 2>&1
    if grep -q "^FAIL" "$out/broken_output_register.log" && grep -q "head word" "$out/broken_output_register.log"; then
        passed=$((passed + 1)); echo "PASS  async_fifo_output_register_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  async_fifo_output_register_broken (bench missed the planted fault)"
    fi
fi

# It must also catch a block RAM whose output register loads at every edge,
# which the bench sees as a head word that changes under the reader.
sed -e 's/\.OCEB (output_enable),/.OCEB (1'"'"'b1),/' rtl/asic/sram_512x36_pipelined.v > "$out/broken/sram_512x36_pipelined.v"
if cmp -s rtl/asic/sram_512x36_pipelined.v "$out/broken/sram_512x36_pipelined.v"; then
    failed=$((failed + 1)); echo "FAIL  async_fifo_head_in_sram_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_head_in_sram.vvp" -Ptb_async_fifo.WIDTH=144 -Ptb_async_fifo.DEPTH_LOG2=9 \
        -Ptb_async_fifo.MEMORY=\"sram\" -Ptb_async_fifo.HEAD_IN_SRAM=1 -DSYNTHESIS tb/netlist/DP16KD.v \
        tb/unit/tb_async_fifo.v "$out/broken/sram_512x36_pipelined.v" rtl/common/*.v \
        $(ls rtl/asic/*.v | grep -v sram_512x36_pipelined) > "$out/broken_head_in_sram.log" 2>&1
    vvp -n "$out/broken_head_in_sram.vvp" >> "$out/broken_head_in_sram.log" 2>&1
    if grep -q "^FAIL" "$out/broken_head_in_sram.log" && grep -q "differs from the twin" "$out/broken_head_in_sram.log"; then
        passed=$((passed + 1)); echo "PASS  async_fifo_head_in_sram_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  async_fifo_head_in_sram_broken (bench missed the planted fault)"
    fi
fi

# The counter bench must catch an event lost in the cycle that its count is taken.
sed -e "s/{9'd0, step};/{9'd0, (visit_address == WORD) ? 5'd0 : step};/" \
    rtl/core/counter_bank.v > "$out/broken/counter_bank.v"
if cmp -s rtl/core/counter_bank.v "$out/broken/counter_bank.v"; then
    failed=$((failed + 1)); echo "FAIL  counter_bank_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_counters.vvp" tb/unit/tb_counter_bank.v rtl/core/core_registers.v rtl/core/peak_store.v \
        "$out/broken/counter_bank.v" rtl/asic/sram_512x36.v rtl/common/reset_branch.v > "$out/broken_counters.log" 2>&1
    vvp -n "$out/broken_counters.vvp" >> "$out/broken_counters.log" 2>&1
    if grep -q "^FAIL" "$out/broken_counters.log"; then
        passed=$((passed + 1)); echo "PASS  counter_bank_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  counter_bank_broken (bench missed the planted fault)"
    fi
fi

# The counter bench must catch a CLIENT_CONFIG write that shares a lane and
# is taken, and reason codes ranked in the wrong order.
for plant in "lane_share:s/wire shares_lane   = (request_lanes \& other_lanes) != 16'd0;/wire shares_lane   = 1'b0;/" \
    "lane_order:s/wire \[1:0\] refusal = moves_enabled    ? 2'd1 :/wire [1:0] refusal = shares_lane ? 2'd2 : moves_enabled ? 2'd1 :/"; do
    name=core_registers_${plant%%:*}_broken
    sed -e "${plant#*:}" rtl/core/core_registers.v > "$out/broken/$name.v"
    if cmp -s rtl/core/core_registers.v "$out/broken/$name.v"; then
        failed=$((failed + 1)); echo "FAIL  $name (the planted change no longer applies)"
        continue
    fi
    iverilog -g2005 -o "$out/$name.vvp" tb/unit/tb_counter_bank.v "$out/broken/$name.v" rtl/core/peak_store.v \
        rtl/core/counter_bank.v rtl/asic/sram_512x36.v rtl/common/reset_branch.v > "$out/$name.log" 2>&1
    vvp -n "$out/$name.vvp" >> "$out/$name.log" 2>&1
    if grep -q "^FAIL" "$out/$name.log"; then
        passed=$((passed + 1)); echo "PASS  $name (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  $name (bench missed the planted fault)"
    fi
done

# The SRAM models must return X and report each of the bench's three
# planted collisions, two on one clock and one at an edge shared by two.
iverilog -g2005 -Ptb_sram.PLANT=1 -o "$out/sram_collision.vvp" tb/unit/tb_sram.v rtl/asic/sram_2kx9.v \
    rtl/asic/sram_512x36.v > "$out/sram_collision.log" 2>&1
vvp -n "$out/sram_collision.vvp" >> "$out/sram_collision.log" 2>&1
if grep -q "^PASS tb_sram plant=1 collisions=3" "$out/sram_collision.log" \
    && [ "$(grep -c '^ERROR: .* meets its write at' "$out/sram_collision.log")" = 3 ]; then
    passed=$((passed + 1)); echo "PASS  sram_collision_broken (X read and three collisions reported)"
else
    failed=$((failed + 1)); echo "FAIL  sram_collision_broken (see $out/sram_collision.log)"
fi

# The counter bank must collide again once it reads the word that the visit
# two cycles back is writing.
sed -e 's/\.read_enable  (!word_written),/.read_enable  (1'"'"'b1),/' \
    rtl/core/counter_bank.v > "$out/broken/counter_bank_collision.v"
if cmp -s rtl/core/counter_bank.v "$out/broken/counter_bank_collision.v"; then
    failed=$((failed + 1)); echo "FAIL  counter_bank_collision_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_counter_collision.vvp" -Ptb_counter_bank.CYCLES=5000 tb/unit/tb_counter_bank.v \
        rtl/core/core_registers.v rtl/core/peak_store.v "$out/broken/counter_bank_collision.v" rtl/asic/sram_512x36.v \
        rtl/common/reset_branch.v > "$out/broken_counter_collision.log" 2>&1
    vvp -n "$out/broken_counter_collision.vvp" >> "$out/broken_counter_collision.log" 2>&1
    if grep -q "^ERROR: .*sram_512x36 tb_counter_bank.dut.counters.words: read of address .* meets its write" \
        "$out/broken_counter_collision.log"; then
        passed=$((passed + 1)); echo "PASS  counter_bank_collision_broken (the SRAM model reported the collision)"
    else
        failed=$((failed + 1)); echo "FAIL  counter_bank_collision_broken (no collision reported)"
    fi
fi

# It must also catch a parity pending count one bit short (7 bits), whose
# wrap assertion fires when every member errs on every cycle.
sed -e 's/localparam WIDTH  = FAMILY == 4 ? 8/localparam WIDTH  = FAMILY == 4 ? 7/' \
    rtl/core/counter_bank.v > "$out/broken/counter_bank_parity_width.v"
if cmp -s rtl/core/counter_bank.v "$out/broken/counter_bank_parity_width.v"; then
    failed=$((failed + 1)); echo "FAIL  counter_bank_parity_width_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_parity_width.vvp" tb/unit/tb_counter_bank.v rtl/core/core_registers.v rtl/core/peak_store.v \
        "$out/broken/counter_bank_parity_width.v" rtl/asic/sram_512x36.v rtl/common/reset_branch.v > "$out/broken_parity_width.log" 2>&1
    vvp -n "$out/broken_parity_width.vvp" >> "$out/broken_parity_width.log" 2>&1
    if grep -q "pending count of word 6[4-9] overflowed\|pending count of word 7[0-9] overflowed" "$out/broken_parity_width.log"; then
        passed=$((passed + 1)); echo "PASS  counter_bank_parity_width_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  counter_bank_parity_width_broken (bench missed the planted fault)"
    fi
fi

# SDRAM controller with its pins and a timed SDRAM model, at three delay corners:
# typical, late read and early read (see Budgets, SDRAM I/O timing)
sdram_sources="rtl/trace/sdram_controller.v rtl/trace/sdram_timer.v rtl/shell/sdram_io.v sim/ecp5/*.v"
for corner in "typical 3.78 4.03 4.12 1.76" "late_read 4.30 3.51 3.56 2.06" "early_read 3.26 4.54 4.68 1.46"; do
    set -- $corner
    run "sdram_controller_$1" -stb_sdram_controller -Ptb_sdram_controller.RUN_CYCLES=20000 \
        -Ptb_sdram_controller.CLOCK_DELAY=$2 -Ptb_sdram_controller.OUTPUT_DELAY=$3 \
        -Ptb_sdram_controller.ENABLE_DELAY=$4 -Ptb_sdram_controller.INPUT_DELAY=$5 \
        tb/unit/tb_sdram_controller.v $sdram_sources
done

# The SDRAM bench must catch a write that follows a read one cycle too early.
sed -e 's/localparam READ_TO_WRITE = CAS_LATENCY + BURST_LENGTH + 1;/localparam READ_TO_WRITE = CAS_LATENCY + BURST_LENGTH;/' \
    rtl/trace/sdram_controller.v > "$out/broken/sdram_controller.v"
if cmp -s rtl/trace/sdram_controller.v "$out/broken/sdram_controller.v"; then
    failed=$((failed + 1)); echo "FAIL  sdram_controller_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_sdram.vvp" -stb_sdram_controller -Ptb_sdram_controller.RUN_CYCLES=20000 \
        -Ptb_sdram_controller.CLOCK_DELAY=4.30 -Ptb_sdram_controller.OUTPUT_DELAY=3.51 \
        -Ptb_sdram_controller.ENABLE_DELAY=3.56 -Ptb_sdram_controller.INPUT_DELAY=2.06 \
        tb/unit/tb_sdram_controller.v "$out/broken/sdram_controller.v" rtl/trace/sdram_timer.v \
        rtl/shell/sdram_io.v sim/ecp5/*.v > "$out/broken_sdram.log" 2>&1
    vvp -n "$out/broken_sdram.vvp" >> "$out/broken_sdram.log" 2>&1
    if grep -q "^FAIL" "$out/broken_sdram.log"; then
        passed=$((passed + 1)); echo "PASS  sdram_controller_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  sdram_controller_broken (bench missed the planted fault)"
    fi
fi

# Trace capture against a fast and a slow controller, and burst reads through
# the bridge with a reset of the sdram domain in the middle of one
trace_sources="rtl/trace/trace_capture.v rtl/trace/trace_control.v rtl/trace/trace_packer.v rtl/trace/trace_readback.v rtl/trace/trace_writer.v"
run trace_capture tb/unit/tb_trace_capture.v $trace_sources rtl/common/*.v rtl/asic/*.v
run burst_read tb/unit/tb_burst_read.v rtl/shell/usb_bridge.v rtl/shell/register_master.v \
    rtl/trace/trace_readback.v rtl/common/*.v rtl/asic/*.v sim/ecp5/*.v

# Each must catch its planted fault: lost words without the gap flag, a
# trigger event that wins over a stop in its cycle, and a bridge that waits
# for words after the reset.
broken() {
    local name=$1 source=$2 original=$3 planted=$4; shift 4
    sed -e "s/$original/$planted/" "$source" > "$out/broken/$(basename "$source")"
    if cmp -s "$source" "$out/broken/$(basename "$source")"; then
        failed=$((failed + 1)); echo "FAIL  ${name}_broken (the planted change no longer applies)"
        return
    fi
    iverilog -g2005 -o "$out/broken_$name.vvp" "$@" "$out/broken/$(basename "$source")" > "$out/broken_$name.log" 2>&1
    vvp -n "$out/broken_$name.vvp" >> "$out/broken_$name.log" 2>&1
    if grep -q "^FAIL" "$out/broken_$name.log"; then
        passed=$((passed + 1)); echo "PASS  ${name}_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  ${name}_broken (bench missed the planted fault)"
    fi
}
broken trace_capture rtl/trace/trace_packer.v "word_gap\[c\] <= lost\[c\];" "word_gap[c] <= 1'b0;" \
    tb/unit/tb_trace_capture.v $(echo $trace_sources | tr ' ' '\n' | grep -v trace_packer) rtl/common/*.v rtl/asic/*.v

# The stall case must catch a packer that leaves the second of two close
# runs without its gap flag.
sed -e 's/word_gap\[c\] <= lost\[c\];/word_gap[c] <= lost[c] \& ~word_gap[c];/' rtl/trace/trace_packer.v \
    > "$out/broken/trace_packer_close_runs.v"
if cmp -s rtl/trace/trace_packer.v "$out/broken/trace_packer_close_runs.v"; then
    failed=$((failed + 1)); echo "FAIL  trace_capture_close_runs_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_close_runs.vvp" tb/unit/tb_trace_capture.v "$out/broken/trace_packer_close_runs.v" \
        $(echo $trace_sources | tr ' ' '\n' | grep -v trace_packer) rtl/common/*.v rtl/asic/*.v > "$out/broken_close_runs.log" 2>&1
    vvp -n "$out/broken_close_runs.vvp" >> "$out/broken_close_runs.log" 2>&1
    if grep -q "^FAIL tb_trace_capture: runs of words lost in a stall not each counted once" "$out/broken_close_runs.log"; then
        passed=$((passed + 1)); echo "PASS  trace_capture_close_runs_broken (bench caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  trace_capture_close_runs_broken (bench missed the planted fault)"
    fi
fi
broken trace_control rtl/trace/trace_control.v "if (stop) begin" "if (stop \&\& !event_seen) begin" \
    tb/unit/tb_trace_capture.v $(echo $trace_sources | tr ' ' '\n' | grep -v trace_control) rtl/common/*.v rtl/asic/*.v
broken burst_read rtl/shell/usb_bridge.v "wire        cutting       = cut || !stream_ready;" "wire        cutting       = 1'b0;" \
    tb/unit/tb_burst_read.v rtl/shell/register_master.v rtl/trace/trace_readback.v rtl/common/*.v rtl/asic/*.v \
    sim/ecp5/*.v

# The bridge's assertion must catch a byte that moves on although usb_txe_n
# refused it.
sed -e 's/wire \[7:0\]  data_next     = values_next\[7:0\];/wire [7:0]  data_next     = !write_n ? values_taken[7:0] : values_refused[7:0];/' \
    rtl/shell/usb_bridge.v > "$out/broken/usb_bridge_refused.v"
if cmp -s rtl/shell/usb_bridge.v "$out/broken/usb_bridge_refused.v"; then
    failed=$((failed + 1)); echo "FAIL  burst_read_refused_broken (the planted change no longer applies)"
else
    iverilog -g2005 -o "$out/broken_refused.vvp" tb/unit/tb_burst_read.v "$out/broken/usb_bridge_refused.v" \
        rtl/shell/register_master.v rtl/trace/trace_readback.v rtl/common/*.v rtl/asic/*.v sim/ecp5/*.v \
        > "$out/broken_refused.log" 2>&1
    vvp -n "$out/broken_refused.vvp" >> "$out/broken_refused.log" 2>&1
    if grep -q "^ERROR: .*usb_bridge: the byte refused at the last edge is not offered again" "$out/broken_refused.log"; then
        passed=$((passed + 1)); echo "PASS  burst_read_refused_broken (assertion caught the planted fault)"
    else
        failed=$((failed + 1)); echo "FAIL  burst_read_refused_broken (assertion missed the planted fault)"
    fi
fi

# The client transmitter against that of release 1.0, which its NCO and
# state split retimed without changing any output. The reference is a
# generated copy (tb/unit/reference/make_reference.sh).
transmitter_sources="rtl/tx/client_transmitter.v tb/unit/reference/client_transmitter_reference.v rtl/common/reset_branch.v rtl/asic/clock_gate.v"
if grep -q "^module client_transmitter_reference (" tb/unit/reference/client_transmitter_reference.v; then
    run client_transmitter tb/unit/tb_client_transmitter.v $transmitter_sources
    run client_transmitter_asic -DASIC -Ptb_client_transmitter.SEED=2 -Ptb_client_transmitter.CYCLES=100000 \
        tb/unit/tb_client_transmitter.v $transmitter_sources
    run client_transmitter_direct -Ptb_client_transmitter.DIRECT=1 tb/unit/tb_client_transmitter.v $transmitter_sources

    # The direct run must catch a client that waits for the NCO below the
    # paced target.
    sed -e 's/wire        wanted     = data_slot \&\& (carry || !paced);/wire        wanted     = data_slot \&\& carry;/' \
        rtl/tx/client_transmitter.v > "$out/broken/client_transmitter_direct.v"
    if cmp -s rtl/tx/client_transmitter.v "$out/broken/client_transmitter_direct.v"; then
        failed=$((failed + 1)); echo "FAIL  client_transmitter_direct_broken (the planted change no longer applies)"
    else
        iverilog -g2005 -o "$out/broken_transmitter_direct.vvp" -Ptb_client_transmitter.DIRECT=1 -Ptb_client_transmitter.CYCLES=100000 \
            tb/unit/tb_client_transmitter.v "$out/broken/client_transmitter_direct.v" $(echo $transmitter_sources | cut -d' ' -f2-) \
            > "$out/broken_transmitter_direct.log" 2>&1
        vvp -n "$out/broken_transmitter_direct.vvp" >> "$out/broken_transmitter_direct.log" 2>&1
        if grep -q "^FAIL tb_client_transmitter: [0-9]* errors in direct sending" "$out/broken_transmitter_direct.log" \
            && grep -q "direct client left its head entry" "$out/broken_transmitter_direct.log"; then
            passed=$((passed + 1)); echo "PASS  client_transmitter_direct_broken (bench caught the planted fault)"
        else
            failed=$((failed + 1)); echo "FAIL  client_transmitter_direct_broken (bench missed the planted fault)"
        fi
    fi

    # It must catch a phase that is not cleared in the first cycle of RUN.
    sed -e 's/wire \[23:0\] phase_start = nco_started ? 24.d0 : phase;/wire [23:0] phase_start = phase;/' \
        rtl/tx/client_transmitter.v > "$out/broken/client_transmitter.v"
    if cmp -s rtl/tx/client_transmitter.v "$out/broken/client_transmitter.v"; then
        failed=$((failed + 1)); echo "FAIL  client_transmitter_broken (the planted change no longer applies)"
    else
        iverilog -g2005 -o "$out/broken_transmitter.vvp" -Ptb_client_transmitter.CYCLES=100000 tb/unit/tb_client_transmitter.v \
            "$out/broken/client_transmitter.v" $(echo $transmitter_sources | cut -d' ' -f2-) > "$out/broken_transmitter.log" 2>&1
        vvp -n "$out/broken_transmitter.vvp" >> "$out/broken_transmitter.log" 2>&1
        if grep -q "^FAIL tb_client_transmitter: [0-9]* cycles with differing outputs" "$out/broken_transmitter.log"; then
            passed=$((passed + 1)); echo "PASS  client_transmitter_broken (bench caught the planted fault)"
        else
            failed=$((failed + 1)); echo "FAIL  client_transmitter_broken (bench missed the planted fault)"
        fi
    fi
else
    failed=$((failed + 1)); echo "FAIL  client_transmitter (no reference module in tb/unit/reference)"
fi

# The peak bench must catch a clear that drops the sample of its own update,
# a sleep shorter than the 16 cycles between updates that leaves the peak,
# and a PEAK_DELAY access that does not wait for its member's update.
broken peak_store rtl/core/peak_store.v "wire take    = !asleep && (restart || larger);" \
    "wire take    = !asleep \&\& !restart \&\& larger;" \
    tb/unit/tb_peak_store.v rtl/core/core_registers.v rtl/core/counter_bank.v rtl/asic/sram_512x36.v rtl/common/reset_branch.v
broken peak_sleep rtl/core/peak_store.v "slept\[m\] <= member_sleep_next\[m\] || (slept\[m\] \&\& update_member != m\[3:0\]);" \
    "slept[m] <= member_sleep_next[m];" \
    tb/unit/tb_peak_store.v rtl/core/core_registers.v rtl/core/counter_bank.v rtl/asic/sram_512x36.v rtl/common/reset_branch.v
broken peak_turn rtl/core/core_registers.v "wire       peak_turn = ~request_peak | (update_member == request_index);" \
    "wire       peak_turn = 1'b1;" \
    tb/unit/tb_peak_store.v rtl/core/counter_bank.v rtl/core/peak_store.v rtl/asic/sram_512x36.v rtl/common/reset_branch.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
