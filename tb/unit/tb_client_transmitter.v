`timescale 1ns/1ps
// client_transmitter against a reference copy of an earlier version, same random inputs, every output every
// cycle while paced; with DIRECT set, slow windows and checks of direct sending instead
module tb_client_transmitter;
    parameter SEED = 1;
    parameter CYCLES = 400000;
    parameter DIRECT = 0;

    reg clk = 0;
    always #5 clk = ~clk;

    // Stimulus

    reg          tx_reset = 1;
    reg          status_valid = 0;
    reg  [49:0]  status_data = 0;
    reg  [143:0] fifo_read_data = 0;
    reg          fifo_read_valid = 0;
    reg  [9:0]   fifo_read_fill = 0;
    reg          slot_request = 0;
    reg          slot_marker = 0;

    wire         dut_read_enable, ref_read_enable;
    wire         dut_column_valid, ref_column_valid;
    wire [127:0] dut_column_data, ref_column_data;
    wire [4:0]   dut_column_count;
    wire         dut_client_enable, ref_client_enable;
    wire [3:0]   dut_first_lane, ref_first_lane;
    wire [4:0]   dut_lane_count, ref_lane_count;
    wire         dut_squelched, ref_squelched;
    wire [31:0]  dut_underflows, ref_underflows;
    wire [31:0]  dut_columns, ref_columns;
    wire [24:0]  dut_increment, ref_increment;
    wire [9:0]   dut_fill, ref_fill;

    client_transmitter dut (
        .tx_clock(clk), .tx_reset(tx_reset), .status_valid(status_valid), .status_data(status_data),
        .fifo_read_enable(dut_read_enable), .fifo_read_data(fifo_read_data), .fifo_read_valid(fifo_read_valid),
        .fifo_read_fill(fifo_read_fill), .slot_request(slot_request), .slot_marker(slot_marker),
        .column_valid(dut_column_valid), .column_data(dut_column_data), .column_count(dut_column_count),
        .client_enable(dut_client_enable),
        .first_lane(dut_first_lane), .lane_count(dut_lane_count), .squelched(dut_squelched),
        .underflows(dut_underflows), .columns(dut_columns), .increment(dut_increment), .fill(dut_fill));

    client_transmitter_reference reference (
        .tx_clock(clk), .tx_reset(tx_reset), .status_valid(status_valid), .status_data(status_data),
        .fifo_read_enable(ref_read_enable), .fifo_read_data(fifo_read_data), .fifo_read_valid(fifo_read_valid),
        .fifo_read_fill(fifo_read_fill), .slot_request(slot_request), .slot_marker(slot_marker),
        .column_valid(ref_column_valid), .column_data(ref_column_data), .client_enable(ref_client_enable),
        .first_lane(ref_first_lane), .lane_count(ref_lane_count), .squelched(ref_squelched),
        .underflows(ref_underflows), .columns(ref_columns), .increment(ref_increment), .fill(ref_fill));

    wire [255:0] dut_outputs = {dut_read_enable, dut_column_valid, dut_column_data, dut_client_enable,
                                dut_first_lane, dut_lane_count, dut_squelched, dut_underflows, dut_columns,
                                dut_increment, dut_fill};
    wire [255:0] ref_outputs = {ref_read_enable, ref_column_valid, ref_column_data, ref_client_enable,
                                ref_first_lane, ref_lane_count, ref_squelched, ref_underflows, ref_columns,
                                ref_increment, ref_fill};

    // Status words

    integer seed = SEED;
    reg [2:0]  period = 0;
    reg [17:0] cycles;
    reg [17:0] cn_sum;
    reg [4:0]  lanes = 1;
    reg [3:0]  first;

    // The comparison keeps every target at 8 entries or more, which needs a
    // Cn sum of at least 0.04 * cycles * L, so the client stays paced. The
    // direct run draws targets of 0 to about 12 entries around the thresholds.
    reg [4:0] fewest_lanes = 1;

    task new_status;
        begin
            fewest_lanes = lanes;
            if (DIRECT != 0) begin
                lanes  = 5'd1 + ($random(seed) & 15);
                cycles = ($random(seed) & 15) == 0 ? 18'd0 : 18'd4000 + ($random(seed) & 2047);
                cn_sum = ($random(seed) & 15) == 0 ? 18'd0 :
                         ($random(seed) & 32'h7fffffff) % (cycles * lanes / 16 + 1);
            end else begin
                lanes  = 5'd1 + ($random(seed) & 15);
                cycles = 18'd4000 + ($random(seed) & 2047);
                cn_sum = cycles * lanes / 16 + ($random(seed) & 32'h7fffffff) % (cycles * (lanes + 1) + 1);
            end
            if (($random(seed) & 3) == 0)
                period = period + 3'd1;
            first = $random(seed);
            if (lanes < fewest_lanes)
                fewest_lanes = lanes;
            status_data = {cn_sum, cycles, ($random(seed) & 7) != 0, ($random(seed) & 7) != 0,
                           first, lanes, period};
        end
    endtask

    // Run

    integer cycle, errors = 0, mode = 0, slot_cycle = 0, slots = 0, status_wait = 10;
    integer reset_wait = 50000, reset_hold = 0;
    integer entries_plain = 0, entries_slot = 0, run_cycles = 0, pops = 0, underflows = 0;
    reg [1:0] reference_state_before = 0;

    always @(negedge clk) begin
        if (DIRECT == 0 && dut_outputs !== ref_outputs) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t: outputs differ, dut %h reference %h", $time, dut_outputs, ref_outputs);
        end
    end

    // cases the bench must reach, taken from the reference
    always @(posedge clk) begin
        reference_state_before <= reference.state;
        if (ref_read_enable)
            pops = pops + 1;
        if (reference.underflowed && reference.clock_enable)
            underflows = underflows + 1;
        if (reference.state == 2'd2) begin
            run_cycles = run_cycles + 1;
            if (reference_state_before == 2'd1) begin
                if (reference.slot_landed && !reference.marker_landed)
                    entries_slot = entries_slot + 1;
                else
                    entries_plain = entries_plain + 1;
            end
        end
    end

    // Direct sending, judged from the slot copies of the bench itself

    reg        slot_copy = 0, marker_copy = 1;
    reg [4:0]  sent_count = 0;
    reg [31:0] underflows_before = 0;
    reg        direct_before = 0, hold_before = 0;
    integer    direct_slots = 0, direct_sends = 0, hold_entries = 0, to_paced = 0, to_direct = 0;
    wire       dut_direct = dut.state == 2'd2 && !dut.paced;
    wire       dut_hold   = dut.state == 2'd3;

    always @(posedge clk) begin
        slot_copy         <= slot_request;
        marker_copy       <= slot_marker;
        underflows_before <= dut_underflows;
        direct_before     <= dut_direct;
        hold_before       <= dut_hold;
        if (dut.send)
            sent_count <= fifo_read_data[136:132];
    end

    // every data column with the byte count of the entry it popped
    always @(negedge clk) begin
        if (!tx_reset && dut_column_valid && dut_column_count !== sent_count) begin
            errors = errors + 1;
            $display("ERROR %0t: column of %0d bytes from an entry of %0d", $time, dut_column_count, sent_count);
        end
    end

    always @(negedge clk) begin
        if (DIRECT != 0 && !tx_reset) begin
            if (dut_direct && slot_copy && !marker_copy && fifo_read_valid) begin
                direct_slots = direct_slots + 1;
                if (!dut_read_enable) begin
                    errors = errors + 1;
                    $display("ERROR %0t: direct client left its head entry in a data slot", $time);
                end
            end
            if (dut_direct && dut_read_enable)
                direct_sends = direct_sends + 1;
            if ((dut_direct || dut_hold) && dut_squelched) begin
                errors = errors + 1;
                $display("ERROR %0t: squelched while sending direct or waiting for the paced target", $time);
            end
            if (direct_before && dut_underflows != underflows_before) begin
                errors = errors + 1;
                $display("ERROR %0t: underflow counted while direct", $time);
            end
            if (dut_hold && dut_read_enable) begin
                errors = errors + 1;
                $display("ERROR %0t: entry sent while waiting for the paced target", $time);
            end
            if (dut_hold && !hold_before)
                hold_entries = hold_entries + 1;
            if (hold_before && !dut_hold && dut.state == 2'd2 && dut.paced && dut.fifo_read_fill < dut.state_target) begin
                errors = errors + 1;
                $display("ERROR %0t: paced sending before the fill reached its target", $time);
            end
            if (dut.state == 2'd2 && dut.paced && direct_before)
                to_paced = to_paced + 1;
            if (dut_direct && !direct_before && dut.state == 2'd2)
                to_direct = to_direct + 1;
        end
    end

    initial begin
        new_status;
        repeat (5) @(posedge clk);
        #1 tx_reset = 0;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            if (cycle % 20000 == 0)
                mode = $random(seed) & 1;

            // slots as the scheduler gives them, or at random
            if (mode == 0) begin
                slot_cycle   = slot_cycle == 8 ? 0 : slot_cycle + 1;
                slot_request = slot_cycle == 3 || slot_cycle == 5 || slot_cycle == 7 || slot_cycle == 0;
                if (slot_cycle == 2) begin
                    slots       = slots + 1;
                    slot_marker = slots % 61 == 0;
                end
            end else begin
                slot_request = ($random(seed) & 3) == 0;
                slot_marker  = ($random(seed) & 31) == 0;
            end

            // status now and then, at least a few cycles apart
            status_valid = 0;
            status_wait  = status_wait - 1;
            if (status_wait == 0) begin
                new_status;
                status_valid = 1;
                status_wait  = 3 + (($random(seed) & 32'h7fffffff) % 3000);
            end

            // head entry, valid mostly, fill as a random walk
            fifo_read_valid = ($random(seed) & 15) != 0;
            fifo_read_data  = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            fifo_read_data[131:129] = ($random(seed) & 1) ? period : period + ($random(seed) & 3);
            fifo_read_data[128]     = ($random(seed) & 3) == 0;
            // a byte count that fits the lanes before and after the last status
            fifo_read_data[143:132] = 12'd1 + ($random(seed) & 32'h7fffffff) % fewest_lanes;
            if (($random(seed) & 7) == 0)
                fifo_read_fill = fifo_read_fill + (($random(seed) & 1) ? 10'd1 : -10'd1);
            if (($random(seed) & 1023) == 0)
                fifo_read_fill = $random(seed) % 260;

            // a reset of the domain now and then, in mid-traffic
            if (reset_hold > 0) begin
                reset_hold = reset_hold - 1;
                tx_reset   = reset_hold != 0;
            end
            reset_wait = reset_wait - 1;
            if (reset_wait == 0) begin
                tx_reset   = 1;
                reset_hold = 1 + ($random(seed) & 7);
                reset_wait = 20000 + (($random(seed) & 32'h7fffffff) % 60000);
            end
        end

        $display("tb_client_transmitter: %0d cycles, %0d in RUN, %0d entries to RUN with a slot in their first cycle, %0d without, %0d pops, %0d underflows",
                 CYCLES, run_cycles, entries_slot, entries_plain, pops, underflows);
        if (DIRECT != 0)
            $display("tb_client_transmitter: direct, %0d data slots with a head entry, %0d sends, %0d waits for the paced target, %0d changes to direct",
                     direct_slots, direct_sends, hold_entries, to_direct);
        if (DIRECT != 0 && (direct_slots < 1000 || hold_entries < 5 || to_direct < 5)) begin
            $display("FAIL tb_client_transmitter: too few cases reached");
        end else if (DIRECT == 0 && (entries_slot < 5 || entries_plain < 5 || run_cycles < CYCLES / 10 || underflows < 5)) begin
            $display("FAIL tb_client_transmitter: too few cases reached");
        end else if (errors != 0 && DIRECT != 0) begin
            $display("FAIL tb_client_transmitter: %0d errors in direct sending", errors);
        end else if (errors != 0) begin
            $display("FAIL tb_client_transmitter: %0d cycles with differing outputs", errors);
        end else begin
            $display("PASS tb_client_transmitter");
        end
        $finish;
    end
endmodule
