`timescale 1ns/1ps
// Peak store behind the core registers: samples in scan order, host reads and clears, sleep and resets
module tb_peak_store;
    parameter SEED   = 7;
    parameter CYCLES = 60000;
    localparam EB = 18, PEAK = EB - 1;

    reg clk = 0, rst = 1;
    always #10 clk = ~clk;

    reg         strobe = 0, write = 0;
    reg  [11:0] address = 0;
    reg  [31:0] write_data = 0;
    wire        done, error;
    wire [31:0] read_data;

    wire [15:0] provisioned, first_lane;
    wire [31:0] member_group;
    wire [3:0]  client_enable;
    wire [19:0] lane_count;

    reg  [3:0]      scan_index = 0;
    wire [3:0]      peak_member = scan_index - 4'd3;
    reg  [PEAK-1:0] sample = 0;
    reg  [15:0]     asleep = 0;

    core_registers #(.EXTENDED_BITS(EB)) dut (
        .core_clock(clk), .core_reset(rst),
        .local_strobe(strobe), .local_write(write), .local_address(address), .local_write_data(write_data),
        .local_done(done), .local_read_data(read_data), .local_error(error),
        .member_provisioned(provisioned), .member_group(member_group),
        .client_enable(client_enable), .client_lane_count(lane_count), .client_first_lane(first_lane),
        .member_in_frame(16'h0), .member_mst_ok(16'h0), .member_active(16'h0), .member_ctrl(64'h0),
        .member_sq(64'h0), .member_gid(16'h0), .member_held(32'h0), .member_fas_error(16'h0),
        .member_mfas_error(16'h0), .member_vcoh_error(16'h0), .member_jc_error(16'h0),
        .member_parity_error(16'h0), .member_asleep(asleep), .peak_member(peak_member), .peak_sample(sample),
        .member_psi(128'h0), .member_oof_event(16'h0),
        .group_aligned(4'h0), .group_running(4'h0), .group_active_count(20'h0),
        .group_drop_cause(40'h0), .group_active(64'h0), .group_skew({4*EB{1'b0}}), .group_cn(56'h0),
        .group_drop(4'h0), .group_overflow(4'h0), .group_resize(4'h0), .group_latency({4*EB{1'b0}}),
        .client_bytes(20'h0), .client_overflow(4'h0));

    integer seed = SEED;
    integer errors = 0;
    integer now = -1;
    integer i;

    function integer random_below(input integer limit);
        random_below = {$random(seed)} % limit;
    endfunction

    // Reference peaks, unknown until a restart after each reset
    reg [PEAK-1:0] reference [0:15];
    reg [15:0]     known;
    reg [PEAK-1:0] level [0:15];

    // update stage, as the store sees it one cycle after the sample
    reg            update_valid = 0;
    reg [3:0]      update_member = 0;
    reg [PEAK-1:0] update_sample = 0;
    reg            reset_seen = 1;

    // access in flight
    reg        pending = 0, taken = 0;
    reg        pending_write, pending_peak;
    reg [3:0]  pending_member;
    integer    strobe_cycle, take_cycle;
    reg [31:0] expected;
    reg        expect_known;

    integer ready_cycle = 0;
    reg     access_at_release = 0;

    always @(posedge clk) if (!dut.counters_ready) ready_cycle <= now + 1;

    integer reads = 0, clears = 0, restarts_meeting = 0, raises_at_read = 0, sleeps = 0, resets = 0, other_reads = 0;

    task fail(input [8*40-1:0] what, input [31:0] got, input [31:0] want);
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR cycle %0d %0s: got %0d expected %0d", now, what, got, want);
        end
    endtask

    // Sample stream: each member wanders around its own level, with spikes and
    // cycles of no sample
    always @(negedge clk) begin
        if (rst) begin
            sample <= 0;
        end else begin
            case (random_below(8))
                0, 1:    sample <= 0;
                2:       sample <= level[peak_member] + random_below(3000);
                default: sample <= level[peak_member] - (level[peak_member] > 20 ? random_below(20) : 0);
            endcase
            if (random_below(4000) == 0)
                level[random_below(16)] = random_below(16000);
            if (random_below(3000) == 0) begin
                i = random_below(16);
                asleep[i] <= ~asleep[i];
                sleeps = sleeps + 1;
            end
        end
    end

    // Model of the store and the take, at each edge
    reg take_now, clear_now, restart;
    reg [PEAK-1:0] next_value;

    always @(posedge clk) begin
        take_now  = pending && !taken && now > strobe_cycle && dut.counters_ready
                    && (!pending_peak || update_valid && update_member == pending_member);
        clear_now = take_now && pending_write && pending_peak;
        if (update_valid && !rst) begin
            restart = clear_now || asleep[update_member] || !dut.counters_ready;
            if (asleep[update_member])
                next_value = 0;
            else if (restart || update_sample > reference[update_member])
                next_value = update_sample;
            else
                next_value = reference[update_member];
            if (clear_now && update_sample > reference[update_member] && known[update_member])
                restarts_meeting = restarts_meeting + 1;
            if (take_now && !pending_write && update_sample > reference[update_member] && known[update_member])
                raises_at_read = raises_at_read + 1;
            if (restart)
                known[update_member] = 1'b1;
            reference[update_member] = next_value;
            if (known[update_member] && dut.peak !== next_value)
                fail("peak written back", dut.peak, next_value);
        end
        if (take_now) begin
            taken        <= 1'b1;
            take_cycle   = now;
            expect_known = !pending_peak || known[pending_member];
            expected     = {{(32-PEAK){1'b0}}, reference[pending_member]};
            if (pending_peak && now - (strobe_cycle > ready_cycle ? strobe_cycle : ready_cycle) > 16)
                fail("peak access taken late", now - strobe_cycle, 16);
        end
        update_valid  <= !rst && !reset_seen;
        update_member <= peak_member;
        update_sample <= sample;
        reset_seen    <= rst;
    end

    // Answers
    always @(posedge clk) begin
        if (done) begin
            if (!pending || !taken)
                fail("answer without an access", 1, 0);
            if (now - take_cycle != 4)
                fail("answer cycles after the take", now - take_cycle, 4);
            if (!pending_write && pending_peak && expect_known && read_data !== expected)
                fail("PEAK_DELAY read", read_data, expected);
            if (error)
                fail("error status", 1, 0);
            pending <= 1'b0;
            taken   <= 1'b0;
        end
    end

    // Host accesses: PEAK_DELAY reads and clears of random members, and other reads
    always @(negedge clk) begin
        strobe <= 1'b0;
        if (!rst && !pending && !strobe && (random_below(6) == 0 || access_at_release)) begin
            access_at_release = 0;
            pending_member = random_below(16);
            case (random_below(10))
                0, 1:    begin pending_write = 1; pending_peak = 1; clears = clears + 1; end
                2:       begin pending_write = 0; pending_peak = 0; other_reads = other_reads + 1; end
                3:       begin pending_write = 0; pending_peak = 0; other_reads = other_reads + 1; end
                default: begin pending_write = 0; pending_peak = 1; reads = reads + 1; end
            endcase
            strobe     <= 1'b1;
            write      <= pending_write;
            // other reads: a member's parity counter, which goes through the bank
            address    <= {4'h0, pending_member, pending_peak ? 4'd7 : 4'd6};
            write_data <= {$random(seed)};
            pending    <= 1'b1;
            strobe_cycle = now;
        end
    end

    always @(posedge clk) now <= rst ? -1 : now + 1;

    always @(posedge clk or posedge rst) scan_index <= rst ? 4'd0 : scan_index + 1'b1;

    initial begin
        for (i = 0; i < 16; i = i + 1)
            level[i] = random_below(12000);
        known = 16'h0;
        repeat (4) @(posedge clk);
        @(negedge clk) rst = 0;
        repeat (CYCLES / 2) @(posedge clk);

        // core reset in mid-traffic, then an access right after it
        wait (!pending);
        @(negedge clk) rst = 1;
        known = 16'h0;
        resets = resets + 1;
        repeat (3) @(posedge clk);
        @(negedge clk) rst = 0;
        // the register crossing delivers its first access in cycle 2
        @(posedge clk);
        access_at_release = 1;
        repeat (CYCLES / 2) @(posedge clk);
        wait (!pending);
        repeat (5) @(posedge clk);

        if (reads < 1000 || clears < 300 || restarts_meeting < 5 || raises_at_read < 5 || sleeps < 5)
            fail("too few cases", reads, 1000);
        $display("%s tb_peak_store reads=%0d clears=%0d other=%0d clear_with_new_max=%0d read_with_new_max=%0d sleeps=%0d resets=%0d errors=%0d",
                 errors ? "FAIL" : "PASS", reads, clears, other_reads, restarts_meeting, raises_at_read, sleeps, resets, errors);
        $finish;
    end
endmodule
