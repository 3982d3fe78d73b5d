// Trace capture against a controller that takes write bursts fast or slowly
`timescale 1ns / 1ps
module tb_trace_capture;

    localparam ROW_BITS = 0;
    localparam RING     = 1 << (9 + ROW_BITS);

    reg sdram_clock = 1'b0;
    reg sdram_reset = 1'b1;
    reg bridge_clock = 1'b0;
    reg bridge_reset = 1'b1;
    reg [1:0] lane_clock = 2'b00;
    reg [1:0] lane_reset = 2'b11;

    always #5.0   sdram_clock = ~sdram_clock;
    always #8.333 bridge_clock = ~bridge_clock;
    always #5.556 lane_clock[0] = ~lane_clock[0];
    always #5.552 lane_clock[1] = ~lane_clock[1];

    // Each member counts its bytes, from a start of 16 times its number, one
    // byte every second lane cycle.
    reg [127:0] member_byte = 128'd0;
    reg [15:0]  member_byte_valid = 16'd0;
    integer m;

    always @(posedge lane_clock[0]) begin
        for (m = 0; m < 8; m = m + 1) begin
            member_byte_valid[m] <= ~member_byte_valid[m] & ~lane_reset[0];
            if (member_byte_valid[m])
                member_byte[8*m +: 8] <= member_byte[8*m +: 8] + 8'd1;
        end
    end

    always @(posedge lane_clock[1]) begin
        for (m = 8; m < 16; m = m + 1) begin
            member_byte_valid[m] <= ~member_byte_valid[m] & ~lane_reset[1];
            if (member_byte_valid[m])
                member_byte[8*m +: 8] <= member_byte[8*m +: 8] + 8'd1;
        end
    end

    initial for (m = 0; m < 16; m = m + 1) member_byte[8*m +: 8] = 16 * m;

    // Register bus
    reg         local_strobe = 1'b0;
    reg         local_write = 1'b0;
    reg  [11:0] local_address = 12'd0;
    reg  [31:0] local_write_data = 32'd0;
    wire        local_done;
    wire [31:0] local_read_data;
    wire        local_error;
    reg  [31:0] value;

    task access(input write, input [11:0] address, input [31:0] data);
        begin
            @(posedge sdram_clock);
            local_strobe     <= 1'b1;
            local_write      <= write;
            local_address    <= address;
            local_write_data <= data;
            @(posedge sdram_clock);
            local_strobe <= 1'b0;
            while (!local_done) @(posedge sdram_clock);
            value = local_read_data;
        end
    endtask

    // Controller stand-in: takes a write command every pace cycles and asks
    // for its 8 words on the cycles after, and keeps what is written.
    integer     pace = 2;
    reg         stalled = 1'b0;
    integer     wait_count = 0;
    integer     beats = 0;
    reg  [22:0] burst_address;
    reg  [31:0] memory [0:4*RING-1];

    wire        command_valid;
    wire        command_write;
    wire [22:0] command_address;
    wire [31:0] write_data;
    reg         write_data_next = 1'b0;
    wire        command_ready = (wait_count >= pace) && (beats == 0) && !stalled;

    always @(posedge sdram_clock) begin
        wait_count <= (command_valid && command_ready) ? 0 : wait_count + 1;
        if (command_valid && command_ready) begin
            if (!command_write) begin
                $display("FAIL tb_trace_capture: read command from the capture side");
                $finish;
            end
            burst_address   <= command_address;
            beats           <= 8;
            write_data_next <= 1'b1;
        end else if (beats > 0) begin
            memory[{burst_address[22:21], burst_address[9+ROW_BITS-1:0]}] <= write_data;
            burst_address <= burst_address + 23'd1;
            beats         <= beats - 1;
            write_data_next <= beats > 1;
        end
    end

    reg [15:0] in_frame = 16'hffff;

    /* verilator lint_off PINCONNECTEMPTY */
    trace_capture #(.TRACE_ROW_BITS(ROW_BITS)) dut (
        .lane_clock        (lane_clock),
        .lane_reset        (lane_reset),
        .member_byte       (member_byte),
        .member_byte_valid (member_byte_valid),
        .lane_locked       (16'hffff),
        .member_in_frame   (in_frame),
        .member_multiframe (16'hffff),
        .side_stopped      (2'b00),
        .sdram_clock       (sdram_clock),
        .sdram_reset       (sdram_reset),
        .local_strobe      (local_strobe),
        .local_write       (local_write),
        .local_address     (local_address),
        .local_write_data  (local_write_data),
        .local_done        (local_done),
        .local_read_data   (local_read_data),
        .local_error       (local_error),
        .readback_strobe   (1'b0),
        .readback_command  (32'd0),
        .readback_done     (),
        .bridge_clock      (bridge_clock),
        .bridge_reset      (bridge_reset),
        .stream_read       (1'b0),
        .stream_data       (),
        .stream_valid      (),
        .command_valid     (command_valid),
        .command_ready     (command_ready),
        .command_write     (command_write),
        .command_address   (command_address),
        .write_data_next   (write_data_next),
        .write_data        (write_data),
        .read_data_valid   (1'b0),
        .read_data         (32'd0),
        .controller_ready  (1'b1),
        .write_bursts      (32'd0),
        .read_bursts       (32'd0),
        .refreshes         (32'd0)
    );

    // Capture of members 0, 1, 9 and 10 with a host trigger
    integer failures = 0;
    integer c, k, words, breaks, position, trigger, overruns, overruns_before;
    integer last_break, close_runs;
    reg [7:0] expected;
    reg [31:0] word;
    reg [31:0] status;

    task capture(input integer new_pace, input integer post, input integer stall);
        begin
            pace = new_pace;
            access(1'b1, 12'h002, 32'h8A89_8180);
            access(1'b1, 12'h003, 32'h0000_0000);
            access(1'b1, 12'h004, post);
            access(1'b1, 12'h000, 32'h1);
            if (stall > 0) begin
                #5000;
                stalled = 1'b1;
                #(stall);
                stalled = 1'b0;
            end else begin
                #40000;
            end
            access(1'b1, 12'h000, 32'h4);
            value = 0;
            while (!value[2]) begin
                #1000;
                access(1'b0, 12'h001, 32'd0);
            end
            status = value;
        end
    endtask

    // Every channel's ring must count up byte by byte, oldest word first,
    // except where a run of words was lost. Runs with fewer than 4 words
    // between them are counted too, since a stall that ends can free one
    // FIFO entry at a time.
    task check_rings(input integer post, output integer total_breaks);
        begin
            total_breaks = 0;
            close_runs = 0;
            for (c = 0; c < 4; c = c + 1) begin
                access(1'b0, 12'h008 + c, 32'd0);
                position = value;
                access(1'b0, 12'h00C + c, 32'd0);
                trigger = value;
                words = status[4 + c] ? RING : position;
                breaks = 0;
                last_break = -RING;
                for (k = 0; k < words; k = k + 1) begin
                    word = memory[c * RING + (status[4 + c] ? (position + k) % RING : k)];
                    if (k > 0 && word[31:24] != expected) begin
                        breaks = breaks + 1;
                        if (k - last_break < 4)
                            close_runs = close_runs + 1;
                        last_break = k;
                    end
                    if (word[23:16] != word[31:24] + 8'd1 || word[15:8] != word[31:24] + 8'd2
                        || word[7:0] != word[31:24] + 8'd3) begin
                        $display("FAIL tb_trace_capture: channel %0d word %0d is %08x, not four counted bytes", c, k, word);
                        failures = failures + 1;
                    end
                    expected = word[7:0] + 8'd1;
                end
                if (position != ((trigger + post + 7) / 8 * 8) % RING) begin
                    $display("FAIL tb_trace_capture: channel %0d stopped at %0d, trigger %0d, post %0d", c, position,
                             trigger, post);
                    failures = failures + 1;
                end
                $display("tb_trace_capture: channel %0d, %0d words, trigger at %0d, write position %0d, %0d breaks",
                         c, words, trigger, position, breaks);
                total_breaks = total_breaks + breaks;
            end
        end
    endtask

    // Trigger events that meet a host command or the arm in one cycle
    integer met = 0;
    integer met_arming = 0;
    integer trigger_pulses = 0;

    always @(posedge sdram_clock) begin
        if (dut.control.event_seen && local_strobe && local_write && local_address == 12'h000)
            met = met + 1;
        if (dut.control.event_seen && dut.control.state == 3'd1)
            met_arming = met_arming + 1;
        if (dut.control.capture_trigger)
            trigger_pulses = trigger_pulses + 1;
    end

    // Member 0 leaves frame two edges before the strobe, so that its event
    // passes the two-flop synchronizer and reaches trace_control in the
    // cycle of the command.
    task command_at_event(input [31:0] command, input integer lead);
        begin
            @(posedge sdram_clock);
            in_frame[0] <= 1'b0;
            repeat (lead) @(posedge sdram_clock);
            local_strobe     <= 1'b1;
            local_write      <= 1'b1;
            local_address    <= 12'h000;
            local_write_data <= command;
            @(posedge sdram_clock);
            local_strobe <= 1'b0;
            while (!local_done) @(posedge sdram_clock);
            #1000;
            in_frame[0] <= 1'b1;
            #1000;
        end
    endtask

    // Arm, then a command in the given sdram cycle after the one in which
    // the arm is taken, with the armed bit that the status shows in it
    integer offset, kind;
    reg     armed_seen, taken;

    task arm_then(input [31:0] command, input integer cycles);
        begin
            @(posedge sdram_clock);
            local_strobe     <= 1'b1;
            local_write      <= 1'b1;
            local_address    <= 12'h000;
            local_write_data <= 32'h1;
            repeat (cycles) begin
                @(posedge sdram_clock);
                local_strobe <= 1'b0;
            end
            local_strobe     <= 1'b1;
            local_write_data <= command;
            @(negedge sdram_clock);
            armed_seen = dut.control.state != 3'd0 && dut.control.state != 3'd5;
            @(posedge sdram_clock);
            local_strobe <= 1'b0;
            repeat (4) @(posedge sdram_clock);
        end
    endtask

    task expect_status(input [31:0] mask, input [31:0] wanted, input [8*40-1:0] what);
        begin
            access(1'b0, 12'h001, 32'd0);
            if ((value & mask) != wanted) begin
                $display("FAIL tb_trace_capture: %0s, status %08x", what, value);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        #200;
        sdram_reset = 1'b0;
        bridge_reset = 1'b0;
        lane_reset = 2'b00;
        #500;

        // fast enough
        capture(2, 300, 0);
        check_rings(300, breaks);
        access(1'b0, 12'h006, 32'd0);
        overruns = value;
        $display("tb_trace_capture: fast controller, status %08x, %0d overruns, %0d breaks", status, overruns, breaks);
        if (status[3] || overruns != 0 || breaks != 0) begin
            $display("FAIL tb_trace_capture: a controller that keeps up lost words");
            failures = failures + 1;
        end

        // too slow: four channels need a burst every 17 cycles
        capture(40, 300, 0);
        check_rings(300, breaks);
        access(1'b0, 12'h006, 32'd0);
        overruns = value;
        $display("tb_trace_capture: slow controller, status %08x, %0d overruns, %0d breaks", status, overruns, breaks);
        if (!status[3] || overruns == 0 || breaks == 0 || breaks > overruns) begin
            $display("FAIL tb_trace_capture: lost words not flagged as overrun");
            failures = failures + 1;
        end

        // Controller stalled for 60 us. Both channels of a side complete their
        // words in one lane cycle, and as the stall ends the side's FIFO
        // frees one entry at a time. The lower channel takes it and then
        // loses its next words again, so its ring has two runs with one word
        // between them, each of which must carry its own gap flag. The stall's
        // length sets that phase, and it moved by two lane cycles when the
        // capture FIFOs got their output register.
        access(1'b0, 12'h006, 32'd0);
        overruns_before = value;
        capture(2, 448, 60022);
        check_rings(448, breaks);
        access(1'b0, 12'h006, 32'd0);
        overruns = value - overruns_before;
        $display("tb_trace_capture: stalled controller, status %08x, %0d overruns, %0d breaks, %0d close to the one before",
                 status, overruns, breaks, close_runs);
        if (!status[3] || breaks == 0 || overruns != breaks) begin
            $display("FAIL tb_trace_capture: runs of words lost in a stall not each counted once");
            failures = failures + 1;
        end
        if (close_runs == 0) begin
            $display("FAIL tb_trace_capture: the stall did not end with one FIFO entry freed at a time");
            failures = failures + 1;
        end

        // Channel 0 on member 0, triggered by its loss of frame
        pace = 2;
        access(1'b1, 12'h002, 32'h0000_0080);
        access(1'b1, 12'h003, 32'h0000_0001);
        access(1'b1, 12'h004, 32'd16);

        // a stop in the cycle of a trigger event: stopped, no trigger
        access(1'b1, 12'h000, 32'h1);
        #2000;
        trigger_pulses = 0;
        command_at_event(32'h2, 2);
        expect_status(32'h7, 32'h4, "stop at a trigger event");
        if (met != 1 || trigger_pulses != 0) begin
            $display("FAIL tb_trace_capture: stop at a trigger event, %0d meetings, %0d triggers", met, trigger_pulses);
            failures = failures + 1;
        end

        // a host trigger in the cycle of a trigger event: one trigger
        access(1'b1, 12'h000, 32'h1);
        #2000;
        trigger_pulses = 0;
        command_at_event(32'h4, 2);
        #5000;
        expect_status(32'h107, 32'h106, "host trigger at a trigger event");
        if (met != 2 || trigger_pulses != 1) begin
            $display("FAIL tb_trace_capture: host trigger at a trigger event, %0d meetings, %0d triggers", met,
                     trigger_pulses);
            failures = failures + 1;
        end

        // A trigger event in the cycles after the arm, before run rises, is
        // taken, since the status already shows armed, and lands at position 0.
        trigger_pulses = 0;
        command_at_event(32'h1, 0);
        #2000;
        expect_status(32'h7, 32'h6, "trigger event while arming");
        access(1'b0, 12'h00C, 32'd0);
        if (met_arming != 1 || trigger_pulses != 1 || value != 0) begin
            $display("FAIL tb_trace_capture: trigger event while arming, %0d meetings, %0d triggers, position %0d",
                     met_arming, trigger_pulses, value);
            failures = failures + 1;
        end
        $display("tb_trace_capture: %0d trigger events met a command, %0d met the arming cycles", met, met_arming);

        // A host trigger or stop from 1 to 10 cycles after the arm must be
        // taken exactly when the status shows armed in its cycle. The bridge
        // cannot send them this early, so only this bench reaches them.
        for (offset = 1; offset <= 10; offset = offset + 1) begin
            for (kind = 0; kind < 2; kind = kind + 1) begin
                trigger_pulses = 0;
                arm_then(kind ? 32'h2 : 32'h4, offset);
                #3000;
                access(1'b0, 12'h001, 32'd0);
                status = value;
                taken = kind ? status[2] && !status[1] : status[1] && trigger_pulses == 1;
                if (taken !== armed_seen) begin
                    $display("FAIL tb_trace_capture: %0s %0d cycles after the arm %0s, armed bit %b, status %08x",
                             kind ? "stop" : "trigger", offset, taken ? "taken" : "not taken", armed_seen, status);
                    failures = failures + 1;
                end
                access(1'b0, 12'h008, 32'd0);
                if (kind && offset <= 8 && (value != 0 || status[4])) begin
                    $display("FAIL tb_trace_capture: stop while arming left write position %0d, status %08x",
                             value, status);
                    failures = failures + 1;
                end
                if (!status[2]) begin
                    access(1'b1, 12'h000, 32'h2);
                    #2000;
                end
            end
        end

        if (failures == 0)
            $display("PASS tb_trace_capture: lost words are flagged and counted, kept words are exact, trigger events and commands are taken as the armed bit shows");
        $finish;
    end

endmodule
