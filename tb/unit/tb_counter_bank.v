`timescale 1ns/1ps
// Counter bank and core registers at full event rates against a reference count.
// PEAK_DELAY, whose take waits for the peak store, has a bench of its own.
module tb_counter_bank;
    parameter SEED   = 1;
    parameter CYCLES = 80000;
    localparam EB = 18, PEAK = EB - 1;
    localparam CLEAR_CYCLES = 128;

    reg clk = 0, rst = 1;
    always #10 clk = ~clk;

    // local bus
    reg         strobe = 0, write = 0;
    reg  [11:0] address = 0;
    reg  [31:0] write_data = 0;
    wire        done, error;
    wire [31:0] read_data;

    // configuration out
    wire [15:0] provisioned, first_lane;
    wire [31:0] member_group;
    wire [3:0]  client_enable;
    wire [19:0] lane_count;

    // status in
    reg [15:0] in_frame, mst_ok, active, gid;
    reg [63:0] ctrl, sq;
    reg [3:0] scan = 0;
    always @(posedge clk) scan <= scan + 1'b1;
    reg [127:0] psi;
    reg [3:0]  aligned, running;
    reg [19:0] active_count;
    reg [39:0] drop_cause;
    reg [31:0] held;
    reg [63:0] group_active;
    reg [4*EB-1:0] skew, latency;
    reg [55:0] cn;

    // events in
    reg [15:0] fas = 0, mfas = 0, vcoh = 0, jc = 0, parity = 0, oof = 0;
    reg [3:0]  drop = 0, overflow = 0, resize = 0, client_overflow = 0;
    reg [19:0] client_bytes = 0;

    core_registers #(.EXTENDED_BITS(EB)) dut (
        .core_clock(clk), .core_reset(rst),
        .local_strobe(strobe), .local_write(write), .local_address(address), .local_write_data(write_data),
        .local_done(done), .local_read_data(read_data), .local_error(error),
        .member_provisioned(provisioned), .member_group(member_group),
        .client_enable(client_enable), .client_lane_count(lane_count), .client_first_lane(first_lane),
        .member_in_frame(in_frame), .member_mst_ok(mst_ok), .member_active(active), .member_ctrl(ctrl),
        .member_sq(sq), .member_gid(gid), .member_held(held), .member_fas_error(fas), .member_mfas_error(mfas),
        .member_vcoh_error(vcoh), .member_jc_error(jc), .member_parity_error(parity),
        .member_sleep_next(16'h0), .peak_member(scan), .peak_sample({PEAK{1'b0}}), .member_psi(psi), .member_oof_event(oof),
        .group_aligned(aligned), .group_running(running), .group_active_count(active_count),
        .group_drop_cause(drop_cause), .group_active(group_active), .group_skew(skew), .group_cn(cn),
        .group_drop(drop), .group_overflow(overflow), .group_resize(resize), .group_latency(latency),
        .client_bytes(client_bytes), .client_overflow(client_overflow));

    integer seed = SEED;
    integer errors = 0;
    integer i, k;

    function integer random_below(input integer limit);
        random_below = {$random(seed)} % limit;
    endfunction

    // Counters 0 to 95 are member counters (kind * 16 + member, kinds FAS,
    // MFAS, VCOH, JC, parity, OOF), 96 to 107 group counters (96 + kind * 4 +
    // group) and 108 to 115 client counters (108 + kind * 4 + client).
    function [11:0] counter_address(input integer counter);
        integer kind, unit;
        begin
            if (counter < 96) begin
                kind = counter / 16; unit = counter % 16;
                counter_address = 16 * unit + (kind == 5 ? 9 : kind + 2);
            end else if (counter < 108) begin
                kind = (counter - 96) / 4; unit = (counter - 96) % 4;
                counter_address = 12'h100 + 16 * unit + kind + 4;
            end else begin
                kind = (counter - 108) / 4; unit = (counter - 108) % 4;
                counter_address = 12'h200 + 16 * unit + kind + 1;
            end
        end
    endfunction

    function integer counter_word(input integer counter);
        counter_word = counter < 108 ? counter : counter + 4;
    endfunction

    function integer word_counter(input integer word);
        word_counter = word < 108 ? word : (word >= 112 && word < 120) ? word - 4 : -1;
    endfunction

    // frame events at least 256 cycles apart, group events 64
    function integer spacing(input integer counter);
        spacing = (counter >= 64 && counter < 80) || counter >= 108 ? 1 : counter >= 96 ? 64 : 256;
    endfunction

    // Reference
    reg [31:0] total [0:115];
    integer    next_event [0:115];
    reg [4:0]  step [0:115];
    integer    now;       // cycle since the reset ended, -1 in reset
    integer    global;

    // rates of the present phase
    integer parity_percent, byte_mode, overflow_percent, frame_percent, read_percent;

    // access in flight
    reg        pending;
    integer    strobe_cycle, take_cycle, snap_cycle, target;
    reg [11:0] pending_address;
    reg        pending_write;
    reg [31:0] pending_data;
    reg [1:0]  expect_kind;   // 0 counter, 1 status, 2 error, 3 write
    reg [31:0] expected;

    // configuration as the host wrote it
    reg [15:0] model_provisioned;
    reg [31:0] model_group;
    reg [3:0]  model_enable;
    reg [19:0] model_lanes;
    reg [15:0] model_first;
    reg [63:0] model_refusals;
    reg [7:0]  model_reason;

    integer reads_checked, status_checked, writes_done, meets, forwards, resets, pokes, early;
    integer refused [0:3];
    reg [1:0] refusal;

    task check(input condition, input [8*48-1:0] what);
        if (!condition) begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR cycle %0d (global %0d) %0s: address %h got %h expected %h", now, global, what,
                         pending_address, read_data, expected);
        end
    endtask

    function [31:0] status_word(input [11:0] a);
        integer unit;
        reg [15:0] members;
        integer m;
        begin
            unit = a[7:4];
            status_word = 32'd0;
            if (a[11:8] == 4'h0) begin
                case (a[3:0])
                    4'd0: status_word = {23'd0, model_provisioned[unit], 6'd0, model_group[2*unit +: 2]};
                    4'd1: status_word = {17'd0, held[2*unit +: 2], gid[unit], sq[4*unit +: 4], ctrl[4*unit +: 4], 1'b0,
                                         active[unit], mst_ok[unit], in_frame[unit]};
                    4'd8: status_word = {24'd0, psi[8*unit +: 8]};
                    default: status_word = 32'd0;
                endcase
            end else if (a[11:8] == 4'h1) begin
                for (m = 0; m < 16; m = m + 1)
                    members[m] = model_provisioned[m] && model_group[2*m +: 2] == unit[1:0];
                case (a[3:0])
                    4'd0: status_word = {6'd0, drop_cause[10*unit +: 10], 7'd0, active_count[5*unit +: 5], 2'd0,
                                         running[unit], aligned[unit]};
                    4'd1: status_word = {group_active[16*unit +: 16], members};
                    4'd2: status_word = {{(32-EB){1'b0}}, skew[EB*unit +: EB]};
                    4'd3: status_word = {18'd0, cn[14*unit +: 14]};
                    4'd7: status_word = {{(32-EB){1'b0}}, latency[EB*unit +: EB]};
                    default: status_word = 32'd0;
                endcase
            end else if (a[3:0] == 4'd3) begin
                status_word = {model_reason[2*unit +: 2], 14'd0, model_refusals[16*unit +: 16]};
            end else begin
                status_word = {model_enable[unit], 18'd0, model_lanes[5*unit +: 5], 4'd0, model_first[4*unit +: 4]};
            end
        end
    endfunction

    task reset_model;
        begin
            for (k = 0; k < 116; k = k + 1) begin total[k] = 0; next_event[k] = 0; end
            model_provisioned = 0; model_group = 0; model_enable = 0; model_lanes = 0; model_first = 0;
            model_refusals = 0; model_reason = 0;
            pending = 0;
        end
    endtask

    // CLIENT_CONFIG write by the lane rules: the lowest code of those broken,
    // or the write taken
    function [1:0] lane_refusal(input [1:0] client, input [31:0] data);
        integer other, lane;
        reg     shared;
        begin
            shared = 0;
            for (other = 0; other < 4; other = other + 1)
                for (lane = 0; lane < 16; lane = lane + 1)
                    if (other != client && lane >= data[3:0] && lane < data[3:0] + data[12:8]
                        && lane >= model_first[4*other +: 4] && lane < model_first[4*other +: 4] + model_lanes[5*other +: 5])
                        shared = 1;
            if (model_enable[client] && data[31] && (data[12:8] != model_lanes[5*client +: 5] || data[3:0] != model_first[4*client +: 4]))
                lane_refusal = 1;
            else if (shared)
                lane_refusal = 2;
            else if (data[3:0] + data[12:8] > 16)
                lane_refusal = 3;
            else
                lane_refusal = 0;
        end
    endfunction

    // Choose an access. Counter reads go to a word whose event falls in this
    // cycle or the one before, to the word the sweep visits around the take,
    // or anywhere.
    task choose_access;
        integer choice, word, tries;
        begin
            choice = random_below(100);
            pending_write = 0;
            pending_data = $random(seed);
            target = -1;
            if (choice < 65) begin
                expect_kind = 0;
                word = random_below(3);
                if (word == 0) begin
                    for (tries = 0; tries < 20 && target < 0; tries = tries + 1) begin
                        k = random_below(116);
                        if (step[k] != 0 || next_event[k] == now - 1 + spacing(k) && now > 0) target = k;
                    end
                end else if (word == 1) begin
                    for (tries = 0; tries < 20 && target < 0; tries = tries + 1)
                        target = word_counter((dut.counters.sweep_address + random_below(7) + 126) % 128);
                end
                if (target < 0) target = random_below(116);
                pending_address = counter_address(target);
            end else if (choice < 85) begin
                expect_kind = 1;
                case (random_below(3))
                    0: pending_address = 16 * random_below(16) + (random_below(2) ? 1 : random_below(2) ? 8 : 0);
                    1: pending_address = 12'h100 + 16 * random_below(4) + (random_below(2) ? random_below(4) : 7);
                    default: pending_address = 12'h200 + 16 * random_below(4) + (random_below(2) ? 3 : 0);
                endcase
            end else if (choice < 95) begin
                expect_kind = 3;
                pending_write = 1;
                case (random_below(4))
                    0: pending_address = 16 * random_below(16);
                    1: begin
                        // mostly short ranges, so that writes are taken as well as refused
                        pending_address = 12'h200 + 16 * random_below(4);
                        if (random_below(4) != 0) begin
                            pending_data[12:8] = random_below(5);
                            pending_data[31]   = random_below(3) == 0;
                        end
                    end
                    2: pending_address = 16 * random_below(16) + 8;
                    default: pending_address = counter_address(random_below(116));
                endcase
            end else begin
                expect_kind = 2;
                pending_write = random_below(2);
                case (random_below(4))
                    0: pending_address = 16 * random_below(16) + 10 + random_below(6);
                    1: pending_address = 12'h100 + 16 * random_below(4) + 8 + random_below(8);
                    2: pending_address = 12'h200 + 16 * random_below(4) + 4 + random_below(12);
                    default: pending_address = 12'h300 + random_below(12'hd00);
                endcase
            end
        end
    endtask

    // Add a large offset to a word that no visit has in flight, so that
    // counters carry through bit 31 and wrap.
    task poke;
        integer word, distance;
        begin
            word = random_below(128);
            distance = (dut.counters.sweep_address - word + 128) % 128;
            if (word_counter(word) >= 0 && distance >= 4 && distance <= 100
                && !(pending && counter_word(target) == word) && !(dut.stage != 0)) begin
                dut.counters.words.storage[word] = dut.counters.words.storage[word] + 36'h0FFFFF000;
                total[word_counter(word)] = total[word_counter(word)] + 32'hFFFFF000;
                pokes = pokes + 1;
            end
        end
    endtask

    // Status inputs change every cycle
    task drive_status;
        begin
            in_frame = $random(seed); mst_ok = in_frame ^ 16'h5a5a; active = ~in_frame; gid = $random(seed);
            ctrl = ctrl + 64'h1234_5678_9abc_def1; sq = sq ^ ctrl;
            psi = psi + 128'h0102_0304_0506_0708_090a_0b0c_0d0e_0f11;
            aligned = gid[3:0]; running = gid[7:4]; active_count = {gid, gid[15:12]};
            drop_cause = {$random(seed), $random(seed)}; held = $random(seed); group_active = {group_active[62:0], group_active[63]} ^ {2{drop_cause}};
            skew = skew + {4{18'h2d2d3}}; latency = latency - {4{18'h1f0e1}};
            cn = cn + 56'h00f0_e0d0_c0b0_a1;
        end
    endtask

    // Events of this cycle, at the rates of the phase
    reg [31:0] draw;

    function [31:0] bits_at(input integer percent);
        bits_at = percent >= 100 ? 32'hffffffff
                : percent >= 50 ? $random(seed)
                : $random(seed) & $random(seed) & $random(seed) & $random(seed) & $random(seed);
    endfunction

    task choose_events;
        begin
            draw = bits_at(parity_percent);
            for (k = 64; k < 80; k = k + 1) step[k] = draw[k - 64];
            draw = bits_at(overflow_percent);
            for (k = 112; k < 116; k = k + 1) step[k] = draw[k - 112];
            for (k = 108; k < 112; k = k + 1)
                step[k] = byte_mode == 0 ? 16 : byte_mode == 1 ? random_below(17) : (draw[k - 100] ? 16 : 0);
            for (k = 0; k < 108; k = k + 1) begin
                if (k == 64) k = 80;
                step[k] = 0;
                if (now >= next_event[k] && (frame_percent >= 100 || random_below(100) < frame_percent)) begin
                    step[k] = 1;
                    next_event[k] = now + spacing(k);
                end
            end
            for (k = 0; k < 16; k = k + 1) begin
                fas[k] = step[k]; mfas[k] = step[16 + k]; vcoh[k] = step[32 + k]; jc[k] = step[48 + k];
                parity[k] = step[64 + k]; oof[k] = step[80 + k];
            end
            for (k = 0; k < 4; k = k + 1) begin
                drop[k] = step[96 + k]; overflow[k] = step[100 + k]; resize[k] = step[104 + k];
                client_bytes[5*k +: 5] = step[108 + k]; client_overflow[k] = step[112 + k];
            end
        end
    endtask

    task new_phase;
        begin
            parity_percent   = random_below(3) == 0 ? 100 : random_below(2) ? 50 : 3;
            byte_mode        = random_below(3);
            overflow_percent = random_below(3) == 0 ? 100 : random_below(2) ? 50 : 1;
            frame_percent    = random_below(2) ? 100 : 10;
            read_percent     = random_below(2) ? 100 : 15;
        end
    endtask

    // Reset, asserted at a random point of a cycle
    integer reset_at, release_at, first_strobe;

    initial begin
        reads_checked = 0; status_checked = 0; writes_done = 0; meets = 0; forwards = 0; resets = 0;
        pokes = 0; early = 0;
        for (k = 0; k < 4; k = k + 1) refused[k] = 0;
        reset_model;
        new_phase;
        ctrl = 0; sq = 0; psi = 0; group_active = 0; skew = 0; latency = 0; cn = 0;
        drive_status;
        now = -1;
        release_at = 20;
        first_strobe = 0;
        reset_at = 5000 + random_below(10000);
        for (global = 0; global < CYCLES; global = global + 1) begin
            @(posedge clk);
            #1;

            // reset in mid-run, asserted anywhere in the cycle, and the access in flight is dropped
            if (global == reset_at) begin
                #(random_below(17));
                rst = 1; now = -1; resets = resets + 1;
                reset_model;
                strobe = 0;
                release_at = global + 16 + random_below(30);
                reset_at = release_at + 1000 + random_below(12000);
            end else if (global == release_at) begin
                rst = 0;
                case (random_below(4))
                    0: first_strobe = 1 + random_below(2);
                    1: first_strobe = CLEAR_CYCLES - 3 + random_below(5);
                    2: first_strobe = 1 + random_below(CLEAR_CYCLES - 1);
                    default: first_strobe = 1;
                endcase
            end
            if (!rst) now = now + 1;

            // outputs of this cycle, not looked at in the cycle that a reset cuts
            if (rst) begin
            end else if (done) begin
                if (!pending || now != take_cycle + 4 || rst) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d local_done out of turn (take %0d)", now, take_cycle);
                end else begin
                    case (expect_kind)
                        0: begin check(!error && read_data === expected, "counter"); reads_checked = reads_checked + 1; end
                        1: begin check(!error && read_data === expected, "status"); status_checked = status_checked + 1; end
                        2: check(error === 1'b1 && read_data === 32'd0, "error");
                        default: begin check(error === 1'b0, "write"); writes_done = writes_done + 1; end
                    endcase
                    pending = 0;
                end
            end else if (pending && now >= 0 && now > take_cycle + 4) begin
                errors = errors + 1;
                $display("ERROR cycle %0d no local_done (strobe %0d)", now, strobe_cycle);
                pending = 0;
            end

            // this cycle's events and access
            choose_events;
            strobe = 0;
            if (!rst && !pending && (now == first_strobe || now > first_strobe && random_below(100) < read_percent)) begin
                choose_access;
                strobe = 1; write = pending_write; address = pending_address; write_data = pending_data;
                pending = 1;
                strobe_cycle = now;
                take_cycle = now + 1 < CLEAR_CYCLES ? CLEAR_CYCLES : now + 1;
                snap_cycle = take_cycle - 1;
                if (now < CLEAR_CYCLES) early = early + 1;
                if (expect_kind == 0 && (step[target] != 0)) meets = meets + 1;
                if (expect_kind == 0 && ((dut.counters.sweep_address - counter_word(target) + 128) % 128 <= 3
                                         || (counter_word(target) - dut.counters.sweep_address + 128) % 128 <= 3))
                    forwards = forwards + 1;
            end

            // a read includes every event before its snapshot cycle
            if (pending && expect_kind == 0 && now == snap_cycle) expected = total[target];
            if (!rst)
                for (k = 0; k < 116; k = k + 1) total[k] = total[k] + step[k];

            // status sampled in the take cycle, configuration written then
            drive_status;
            if (pending && now == take_cycle) begin
                if (expect_kind == 1) expected = status_word(pending_address);
                if (expect_kind == 3 && pending_address[11:8] == 4'h0 && pending_address[3:0] == 4'd0) begin
                    model_provisioned[pending_address[7:4]] = pending_data[8];
                    model_group[2*pending_address[7:4] +: 2] = pending_data[1:0];
                end
                if (expect_kind == 3 && pending_address[11:8] == 4'h2 && pending_address[3:0] == 4'd0) begin
                    refusal = lane_refusal(pending_address[5:4], pending_data);
                    if (refusal != 0) begin
                        model_refusals[16*pending_address[5:4] +: 16] = model_refusals[16*pending_address[5:4] +: 16] + 1;
                        model_reason[2*pending_address[5:4] +: 2] = refusal;
                        refused[refusal] = refused[refusal] + 1;
                    end else begin
                        model_enable[pending_address[5:4]] = pending_data[31];
                        model_lanes[5*pending_address[5:4] +: 5] = pending_data[12:8];
                        model_first[4*pending_address[5:4] +: 4] = pending_data[3:0];
                        refused[0] = refused[0] + 1;
                    end
                end
            end

            if (!rst && now > CLEAR_CYCLES + 200 && random_below(3000) == 0) poke;
            if (global % 3000 == 0) new_phase;
            if (errors >= 20) global = CYCLES;
        end
        $display("%s counter_bank seed=%0d cycles=%0d counter_reads=%0d status_reads=%0d writes=%0d meets=%0d near_sweep=%0d resets=%0d early=%0d pokes=%0d lanes_taken=%0d refused=%0d,%0d,%0d errors=%0d",
                 errors ? "FAIL" : "PASS", SEED, CYCLES, reads_checked, status_checked, writes_done, meets, forwards,
                 resets, early, pokes, refused[0], refused[1], refused[2], refused[3], errors);
        $finish;
    end
endmodule
