`timescale 1ns/1ps
module tb_group_reader_skew;
    localparam FRAME_COLUMNS = 256;
    localparam EB            = 8 + $clog2(4 * FRAME_COLUMNS);
    localparam LIMIT         = 15360;
    localparam WAIT          = 8192;
    // The skew is taken once per 16-cycle round and reaches the check a round
    // or two later, so the drop may come up to four rounds after the wait.
    localparam SLACK         = 64;
    localparam FAR_CYCLES    = 64;

    reg core_clock = 0, core_reset = 1;
    always #10 core_clock = ~core_clock;

    reg  [15:0]      provisioned_in = 16'h0;
    reg  [15:0]      in_frame = 16'h0;
    reg  [15:0]      active_members = 16'h0;
    reg              group_aligned = 1'b0;
    reg  [3:0]       scan_index = 4'd0;
    reg  signed [31:0] position [0:15];
    reg  signed [31:0] start    [0:15];
    reg  [15:0]      writing = 16'h0;
    reg  [15:0]      slipping = 16'h0;
    wire [16*EB-1:0] write_position, start_position;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : lane
            assign write_position[g*EB +: EB] = position[g][EB-1:0];
            assign start_position[g*EB +: EB] = start[g][EB-1:0];
        end
    endgenerate

    wire          read_enable, running, aligned, provision_change, drop, aligned_drop, overflow;
    wire [EB-1:0] read_position, skew, latency;
    wire [15:0]   provisioned, included, member_ok;
    wire [9:0]    drop_cause;
    wire [31:0]   held;
    wire [EB-2:0] peak_sample;

    group_reader #(.FRAME_COLUMNS(FRAME_COLUMNS), .GROUP_INDEX(0)) dut (
        .core_clock(core_clock), .core_reset(core_reset), .awake(1'b1),
        .member_provisioned(provisioned_in), .member_group(32'h0), .scan_index(scan_index),
        .in_frame(in_frame), .write_position(write_position), .start_position(start_position),
        .active_members(active_members), .group_aligned(group_aligned), .bad_set(1'b0),
        .mfi2_mismatch(1'b0), .gid_mismatch(1'b0), .client_overflow(1'b0),
        .read_enable(read_enable), .read_position(read_position), .running(running), .aligned(aligned),
        .provisioned(provisioned), .included(included), .member_ok(member_ok),
        .provision_change(provision_change), .drop(drop), .aligned_drop(aligned_drop), .overflow(overflow),
        .drop_cause(drop_cause), .held(held), .skew(skew), .latency(latency), .peak_sample(peak_sample));

    // Members write 44.96 bytes per us against the 50 MHz core, all in the
    // same cycles, so their skew stays constant until one is stopped. A
    // slipping member loses one byte every 570 cycles, two per frame as a
    // held lane can.
    integer cycle = 0, pace = 0, slip_count = 0, i, j, m;
    integer running_since = -1;

    always @(posedge core_clock) begin
        cycle <= cycle + 1;
        scan_index <= core_reset ? 4'd0 : scan_index + 1'b1;
        slip_count <= slip_count == 569 ? 0 : slip_count + 1;
        if (pace + 4496 >= 5000) begin
            pace <= pace + 4496 - 5000;
            for (i = 0; i < 16; i = i + 1)
                if (writing[i] && !(slipping[i] && slip_count == 0))
                    position[i] <= position[i] + 1;
        end else begin
            pace <= pace + 4496;
        end

        // resequencer stand-in, aligned 200 cycles after the reader starts
        if (!running)
            running_since <= -1;
        else if (running_since < 0)
            running_since <= cycle;
        group_aligned <= running && running_since >= 0 && cycle - running_since >= 200;
    end

    // Skew of the members that count, and when it last went over the limit
    reg  [15:0] counted = 16'h0;
    integer over_since = -1, true_skew = 0;
    integer high, low;

    always @(negedge core_clock) begin
        high = -1;
        low  = 32'h7FFFFFFF;
        for (j = 0; j < 16; j = j + 1)
            if (counted[j]) begin
                if (position[j] > high) high = position[j];
                if (position[j] < low)  low  = position[j];
            end
        true_skew = high < 0 ? 0 : high - low;
        if (true_skew <= LIMIT)
            over_since = -1;
        else if (over_since < 0)
            over_since = cycle;
    end

    // Drops
    integer drop_cycle = -1, reads = 0;
    reg [9:0] cause_seen = 10'h0;

    always @(negedge core_clock) begin
        if (drop && drop_cycle < 0) begin
            drop_cycle = cycle;
            cause_seen = drop_cause;
        end
        if (read_enable)
            reads = reads + 1;
    end

    integer errors = 0;
    reg [8*40-1:0] name;

    task fail;
        input [8*120-1:0] text;
        begin
            $display("ERROR %0s: %0s", name, text);
            errors = errors + 1;
        end
    endtask

    // The bench moves its inputs at the falling edge, clear of the writes
    // that the members make at the rising one.
    task cycles;
        input integer count;
        repeat (count) @(negedge core_clock);
    endtask

    // Reset, place the members at their delays behind a common base and wait
    // until the group is aligned and reading.
    task start_group;
        input [15:0] members;
        input [15:0] active;
        input integer delay0, delay1, delay2;
        integer base, waited;
        begin
            core_reset = 1;
            cycles(4);
            base = 200000;
            for (m = 0; m < 16; m = m + 1)
                position[m] = base - 15000;
            position[0] = base - delay0;
            position[1] = base - delay1;
            position[2] = base - delay2;

            // In frame long before, so the reader starts just after the latest member
            for (m = 0; m < 16; m = m + 1)
                start[m] = position[m] - 20000;
            provisioned_in = members;
            counted = members;
            active_members = active;
            in_frame = members;
            writing = members;
            slipping = 16'h0;
            drop_cycle = -1;
            cause_seen = 10'h0;
            cycles(2);
            core_reset = 0;
            waited = 0;
            while (!aligned && waited < 20000) begin
                cycles(1);
                waited = waited + 1;
            end
            if (!aligned)
                fail("group not aligned 20,000 cycles after the reset");
            // The reader starts at the next frame start, up to 1,024 bytes on.
            cycles(1500);
            waited = reads;
            cycles(1000);
            if (reads - waited < 800)
                fail("reader not reading after the start");
            drop_cycle = -1;
        end
    endtask

    // Stop one member's writes for a number of cycles, as a stopped lane would
    task stall;
        input integer member, count;
        begin
            writing[member] = 1'b0;
            cycles(count);
            writing[member] = 1'b1;
        end
    endtask

    task expect_no_drop;
        input integer count;
        input [8*60-1:0] during;
        integer from;
        begin
            from = cycle;
            while (drop_cycle < 0 && cycle - from < count)
                cycles(1);
            if (drop_cycle >= 0) begin
                $display("ERROR %0s: dropped %0s, cause 0x%03h, true skew %0d", name, during, cause_seen, true_skew);
                errors = errors + 1;
            end
        end
    endtask

    // The drop must come with cause bit 17 between 8,192 and 8,192 + 64 cycles
    // after the skew went over the limit, or after the last exclusion if that
    // came later. The included flag falls a cycle after the exclusion.
    task expect_skew_drop;
        input integer from;
        input [8*40-1:0] since;
        integer delay;
        begin
            if (from < 0)
                fail("skew never over the limit");
            while (drop_cycle < 0 && cycle - from < WAIT + 4000)
                cycles(1);
            delay = drop_cycle - from;
            if (drop_cycle < 0)
                fail("no drop 12,192 cycles after the count began");
            else begin
                $display("%0s: drop %0d cycles after %0s, cause 0x%03h", name, delay, since, cause_seen);
                if (delay < WAIT - 1)
                    fail("drop before 8,192 cycles over the limit");
                if (delay > WAIT + SLACK)
                    fail("drop more than 64 cycles after the 8,192");
                if (!cause_seen[1])
                    fail("drop cause without bit 17");
            end
        end
    endtask

    // A member far ahead is an overflow as well, which the check of every cycle
    // may see first.
    task expect_far_drop;
        input behind;
        integer from, delay;
        begin
            from = cycle;
            while (drop_cycle < 0 && cycle - from < 1000)
                cycles(1);
            delay = drop_cycle - from;
            if (drop_cycle < 0)
                fail("no drop 1,000 cycles after the far distance");
            else begin
                $display("%0s: drop %0d cycles after the far distance, cause 0x%03h", name, delay, cause_seen);
                if (delay > FAR_CYCLES)
                    fail("far distance not dropped within 64 cycles");
                if (behind && cause_seen != 10'h002)
                    fail("drop cause not bit 17 alone for a member behind the reader");
                if (!behind && !cause_seen[1] && !cause_seen[5])
                    fail("drop cause without bit 17 or bit 21");
            end
        end
    endtask

    // An idle member lost while the skew is over must be held out, with the
    // group up for longer than the wait.
    task expect_held_out;
        input integer member;
        input integer lost_at;
        integer from, count;
        begin
            if (drop_cycle >= 0) begin
                $display("ERROR %0s: dropped %0d cycles after the loss, before the member left frame, cause 0x%03h",
                         name, drop_cycle - lost_at, cause_seen);
                errors = errors + 1;
            end else begin
                from = cycle;
                while (included[member] && cycle - from < 200)
                    cycles(1);
                if (included[member])
                    fail("member still included 200 cycles after leaving frame");
                else if (!running || held[2*member +: 2] != 2'd1)
                    fail("group down or HELD not 1 after the exclusion");
                $display("%0s: excluded %0d cycles after leaving frame, %0d after the loss, skew %0d by then",
                         name, cycle - from, cycle - lost_at, true_skew);
                counted[member] = 1'b0;
                expect_no_drop(WAIT + 2000, "after the exclusion");
                count = reads;
                cycles(1000);
                if (!running || !aligned)
                    fail("group not up at the end");
                if (reads - count < 500)
                    fail("reader not reading at the end");
                $display("%0s: %0d reads in the last 1,000 cycles", name, reads - count);
                if (held[2*member +: 2] != 2'd1)
                    fail("HELD not 1 at the end");
                if (skew > LIMIT)
                    fail("GROUP_SKEW over the limit at the end");
            end
        end
    endtask

    integer lost_at;

    initial begin
        for (m = 0; m < 16; m = m + 1) begin
            position[m] = 0;
            start[m] = 0;
        end

        // over the limit with every member in frame
        name = "held over";
        start_group(16'h0007, 16'h0007, 0, 300, LIMIT);
        expect_no_drop(10000, "at exactly 15,360 bytes");
        stall(2, 12);
        expect_skew_drop(over_since, "the skew went over the limit");

        // over for less than the wait, twice, then for good
        name = "short over";
        start_group(16'h0007, 16'h0007, 0, 300, LIMIT);
        stall(2, 12);
        while (cycle - over_since < WAIT - 192)
            cycles(1);
        stall(0, 24);
        if (over_since >= 0)
            fail("skew still over after member 0 stalled");
        expect_no_drop(12000, "within or after 8,000 cycles over the limit");
        if (drop_cycle < 0) begin
            stall(2, 24);
            cycles(6000);
            stall(0, 24);
            expect_no_drop(10000, "within or after 6,000 cycles more over the limit");
        end
        if (drop_cycle < 0) begin
            stall(2, 24);
            expect_skew_drop(over_since, "the skew went over the limit");
        end

        // An idle member that is not the latest leaves frame 6,000 cycles into
        // a skew over the limit, which restarts the count.
        name = "restart at exclusion";
        start_group(16'h000F, 16'h0003, 0, 300, LIMIT);
        stall(2, 12);
        cycles(6000);
        in_frame[3] = 1'b0;
        counted[3] = 1'b0;
        lost_at = cycle;
        while (included[3] && cycle - lost_at < 200)
            cycles(1);
        if (included[3] || drop_cycle >= 0)
            fail("member 3 not held out, or the group dropped before");
        else
            expect_skew_drop(cycle, "the exclusion of member 3");

        // far distances drop at once
        name = "far ahead";
        start_group(16'h0007, 16'h0007, 0, 300, 600);
        position[1] = position[1] + 70000;
        expect_far_drop(1'b0);

        // The reader must stand still when the member jumps back, because a read
        // past its write position would stop the bench with an RTL error.
        name = "far behind";
        start_group(16'h0007, 16'h0007, 0, 300, 600);
        writing = 16'h0;
        cycles(300);
        position[1] = position[1] - 100000;
        expect_far_drop(1'b1);

        // The latest member, idle, with its side's clock stopped. It leaves frame
        // after 300 cycles, three times the 2 us that the lane monitor may take,
        // so that the skew is further over the limit.
        name = "clock lost, latest";
        start_group(16'h0007, 16'h0003, 0, 300, LIMIT);
        lost_at = cycle;
        writing[2] = 1'b0;
        cycles(300);
        in_frame[2] = 1'b0;
        expect_held_out(2, lost_at);

        // A held lane leaves the framer writing with a slip of up to two bytes a
        // frame until the fourth errored FAS, 91.3 us (4,565 cycles) later.
        name = "lane held, latest";
        start_group(16'h0007, 16'h0003, 0, 300, LIMIT);
        lost_at = cycle;
        slipping[2] = 1'b1;
        cycles(4565);
        if (over_since < 0)
            fail("the slip did not take the skew over the limit");
        in_frame[2] = 1'b0;
        writing[2] = 1'b0;
        expect_held_out(2, lost_at);

        // the earliest member, idle, with its clock stopped
        name = "clock lost, earliest";
        start_group(16'h0007, 16'h0006, 0, LIMIT - 300, LIMIT);
        lost_at = cycle;
        writing[0] = 1'b0;
        cycles(300);
        in_frame[0] = 1'b0;
        expect_held_out(0, lost_at);

        if (errors == 0)
            $display("PASS tb_group_reader_skew: the skew limit waits %0d to %0d cycles, far distances drop at once, idle members lost over the limit are held out",
                     WAIT, WAIT + SLACK);
        else
            $display("FAIL tb_group_reader_skew: %0d errors", errors);
        $finish;
    end
endmodule
