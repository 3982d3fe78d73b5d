`timescale 1ns/1ps
// Group path: member decoders, resequencers and crossbar against a line card table
module tb_group_path;
    localparam FC = 64, FB = 4*FC, PB = 8, EB = 8 + PB;
    localparam [3:0] NORM = 4'h2, EOS = 4'h3, ADD = 4'h1, IDLE = 4'h5, DNU = 4'hf;

    reg clk = 0, rst = 1;
    always #10 clk = ~clk;

    // host registers and member status
    reg [15:0] member_provisioned;
    reg [31:0] member_group;
    reg [15:0] in_frame;

    // line card: CTRL and SQ per member and packet, Cn per frame, CRC errors
    reg [3:0]  lc_ctrl [0:1023];
    reg [3:0]  lc_sq   [0:1023];
    reg        lc_vbad [0:1023];
    reg [7:0]  lc_flip [0:1023];
    reg [13:0] lc_cn   [0:255];
    reg        lc_jbad [0:4095];
    reg [14:0] cn_expect [0:255];   // bit 14 set: group 0 must show this value instead of lc_cn

    function [7:0] crc_step(input [7:0] c, input [7:0] d);
        integer b; reg [7:0] n;
        begin
            n = c;
            for (b = 7; b >= 0; b = b - 1) n = {n[6:0], 1'b0} ^ ((n[7] ^ d[b]) ? 8'h07 : 8'h00);
            crc_step = n;
        end
    endfunction

    function [7:0] payload(input integer m, input [EB-1:0] p);
        payload = p[7:0] ^ {p[15:12], p[11:8]} ^ (8'h1d * m) ^ 8'ha5;
    endfunction

    function [7:0] content(input integer m, input [EB-1:0] p);
        integer k, f, row, column, b; reg [7:0] c; reg [13:0] cn;
        begin
            f = p[15:8]; k = p[15:10]; row = p[7:6]; column = p[5:0];
            if (column == 14 && row != 3) begin
                case ((f % 4) * 3 + row)
                    0: content = 8'h3c;
                    1: content = {lc_ctrl[64*m + k], lc_sq[64*m + k]} ^ lc_flip[64*m + k];
                    2: content = 8'h80;
                    11: begin
                        c = crc_step(crc_step(crc_step(8'h00, 8'h3c), {lc_ctrl[64*m + k], lc_sq[64*m + k]}), 8'h80);
                        for (b = 3; b < 11; b = b + 1) c = crc_step(c, 8'h00);
                        content = c ^ (lc_vbad[64*m + k] ? 8'h5a : 8'h00);
                    end
                    default: content = 8'h00;
                endcase
            end else if (column == 15 && row != 3) begin
                cn = lc_cn[(f + 1) % 256];
                if (row == 0) content = {2'b00, cn[13:8]};
                else if (row == 1) content = cn[7:0];
                else content = crc_step(crc_step(8'h00, {2'b00, cn[13:8]}), cn[7:0]) ^ (lc_jbad[256*m + f] ? 8'ha5 : 8'h00);
            end else
                content = payload(m, p);
        end
    endfunction

    // Reader stand-ins: the drop and hold-out rules of group_reader, with
    // reads at a fixed position step and stalls from an LFSR.
    reg  [3:0]     running, read_enable, stall_off, dropped;
    reg  [4*EB-1:0] read_position, position;
    reg  [63:0]    provisioned, included, excluded, frame_sample, readmit;
    reg  [15:0]    lfsr = 16'hace1;
    wire [63:0]    provisioned_next;
    wire [3:0]     provision_change;

    // DUT outputs
    wire [3:0]   stage_valid, stage_vcoh, stage_jc, stage_armed, select_load;
    wire [7:0]   stage_row, stage_phase;
    wire [63:0]  select_write, select_slots, active;
    wire [3:0]   column_valid, column_frame_start, group_live, aligned, bad_set, mfi2_mismatch, gid_mismatch, set_changed;
    wire [19:0]  column_count;
    wire [55:0]  frame_cn, frame_size;
    wire [511:0] column_data;
    wire [63:0]  member_ctrl, member_sq;
    wire [127:0] member_mfi2;
    wire [511:0] member_data;
    wire [15:0]  member_gid, member_good, member_cn_good, vcoh_error, jc_error;
    wire [223:0] member_cn;
    wire [63:0]  member_next_owner;

    genvar g, i;
    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            for (i = 0; i < 16; i = i + 1) begin : provisioned_bit
                assign provisioned_next[16*g + i] = member_provisioned[i] && member_group[2*i +: 2] == g;
            end
            assign provision_change[g] = provisioned_next[16*g +: 16] != provisioned[16*g +: 16];

            wire [15:0] failing     = included[16*g +: 16] & ~excluded[16*g +: 16] & ~frame_sample[16*g +: 16];
            wire [15:0] may_exclude = aligned[g] ? ~active[16*g +: 16] : 16'h0;
            wire        cause       = provision_change[g] || bad_set[g] || mfi2_mismatch[g] || gid_mismatch[g]
                                      || (failing & ~may_exclude) != 16'h0;
            wire        advance     = running[g] && (stall_off[g] || lfsr[2:0] != 3'd0);

            always @(posedge clk) begin
                provisioned[16*g +: 16]  <= provisioned_next[16*g +: 16];
                included[16*g +: 16]     <= running[g] ? provisioned[16*g +: 16] & ~excluded[16*g +: 16] : 16'h0;
                frame_sample[16*g +: 16] <= in_frame;
                read_enable[g]           <= advance;
                if (advance) begin
                    read_position[EB*g +: EB] <= position[EB*g +: EB];
                    position[EB*g +: EB]      <= position[EB*g +: EB] + 1'b1;
                end
                if (running[g] && cause) begin
                    running[g]              <= 1'b0;
                    dropped[g]              <= 1'b1;
                    excluded[16*g +: 16]    <= 16'h0;
                end else if (running[g]) begin
                    excluded[16*g +: 16] <= (excluded[16*g +: 16] | (failing & may_exclude)) & ~readmit[16*g +: 16];
                end
            end

            wire resequencer_reset;

            reset_branch resequencer_reset_branch (.clock(clk), .root_reset(rst), .local_reset(resequencer_reset));

            group_resequencer #(.FRAME_COLUMNS(FC), .GROUP_INDEX(g)) resequencer (
                .core_clock(clk), .core_reset(resequencer_reset), .awake(1'b1),
                .read_enable(read_enable[g]), .read_position(read_position[EB*g +: EB]),
                .provisioned(provisioned[16*g +: 16]), .included(included[16*g +: 16]), .running(running[g]),
                .provision_change(provision_change[g]), .in_frame(in_frame),
                .member_ctrl(member_ctrl), .member_sq(member_sq), .member_mfi2(member_mfi2), .member_gid(member_gid),
                .member_good(member_good), .member_cn(member_cn), .member_cn_good(member_cn_good),
                .stage_valid(stage_valid[g]), .stage_vcoh(stage_vcoh[g]), .stage_jc(stage_jc[g]),
                .stage_row(stage_row[2*g +: 2]), .stage_phase(stage_phase[2*g +: 2]), .stage_armed(stage_armed[g]),
                .select_write(select_write[16*g +: 16]), .select_slots(select_slots[16*g +: 16]),
                .select_load(select_load[g]), .column_valid(column_valid[g]),
                .column_frame_start(column_frame_start[g]), .column_count(column_count[5*g +: 5]),
                .frame_cn(frame_cn[14*g +: 14]), .frame_size(frame_size[14*g +: 14]), .group_live(group_live[g]),
                .aligned(aligned[g]), .active_members(active[16*g +: 16]), .bad_set(bad_set[g]),
                .mfi2_mismatch(mfi2_mismatch[g]), .gid_mismatch(gid_mismatch[g]), .set_changed(set_changed[g]));
        end

        // Deskew stand-ins, two cycles from read to byte, holding between reads
        for (i = 0; i < 16; i = i + 1) begin : member
            wire [1:0] assigned = member_group[2*i +: 2];
            wire       take     = included[16*assigned + i];
            wire       read     = read_enable[assigned] & take;
            reg  [7:0] stored, read_data;

            always @(posedge clk) begin
                if (read)
                    stored <= content(i, read_position[EB*assigned +: EB]);
                read_data <= stored;
            end

            wire overhead_reset;

            reset_branch overhead_reset_branch (.clock(clk), .root_reset(rst), .local_reset(overhead_reset));

            member_overhead overhead (
                .core_clock(clk), .core_reset(overhead_reset), .awake(1'b1), .group(assigned), .included(take),
                .read_enable(read), .read_data(read_data), .read_parity_error(1'b0),
                .stage_valid(stage_valid), .stage_vcoh(stage_vcoh), .stage_jc(stage_jc), .stage_row(stage_row),
                .stage_phase(stage_phase), .stage_armed(stage_armed), .group_running(running),
                .group_provisioned({provisioned[48 + i], provisioned[32 + i], provisioned[16 + i], provisioned[i]}),
                .group_active({active[48 + i], active[32 + i], active[16 + i], active[i]}),
                .group_data(member_data[32*i +: 32]), .next_owner(member_next_owner[4*i +: 4]),
                .pending_ctrl(member_ctrl[4*i +: 4]), .pending_sq(member_sq[4*i +: 4]),
                .pending_mfi2(member_mfi2[8*i +: 8]), .pending_gid(member_gid[i]), .packet_good(member_good[i]),
                .cn(member_cn[14*i +: 14]), .cn_good(member_cn_good[i]), .vcoh_error(vcoh_error[i]),
                .jc_error(jc_error[i]));
        end
    endgenerate

    column_crossbar crossbar (
        .core_clock(clk), .member_data(member_data), .member_next_owner(member_next_owner),
        .select_write(select_write), .select_slots(select_slots), .select_load(select_load),
        .column_data(column_data));

    always @(posedge clk) lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    // Checks on every cycle: each live column against the line card, and no
    // member held out by the reader while the applied set has it active
    integer errors = 0, columns = 0, applies [0:3], refusals [0:3], vcoh_pulses [0:15], jc_pulses [0:15];
    reg [EB:0] history [0:19];
    integer n, s, x, m_expect, member_at;
    reg [3:0] c;

    always @(posedge clk) begin
        for (n = 0; n < 4; n = n + 1) begin
            history[5*n + 4] <= history[5*n + 3]; history[5*n + 3] <= history[5*n + 2];
            history[5*n + 2] <= history[5*n + 1]; history[5*n + 1] <= history[5*n];
            history[5*n]     <= {read_enable[n], read_position[EB*n +: EB]};
        end
    end

    always @(negedge clk) if (!rst) begin
        for (n = 0; n < 4; n = n + 1) begin
            if (set_changed[n]) applies[n] = applies[n] + 1;
            if (bad_set[n]) refusals[n] = refusals[n] + 1;
            if (running[n] && (active[16*n +: 16] & excluded[16*n +: 16]) != 16'h0) begin
                errors = errors + 1;
                $display("ERROR %0t group %0d: members %b active but held out", $time, n, active[16*n +: 16] & excluded[16*n +: 16]);
            end
            if (column_valid[n] && group_live[n]) begin
                columns = columns + 1;
                m_expect = 0;
                for (x = 0; x < 16; x = x + 1) begin
                    c = lc_ctrl[64*x + ((history[5*n + 4][15:10] + 63) % 64)];
                    if (member_group[2*x +: 2] == n && member_provisioned[x] && (c == NORM || c == EOS)) m_expect = m_expect + 1;
                end
                if (column_count[5*n +: 5] != m_expect || frame_size[14*n +: 14] != m_expect * 192) begin
                    errors = errors + 1;
                    $display("ERROR %0t group %0d: m %0d, expected %0d", $time, n, column_count[5*n +: 5], m_expect);
                end
                for (s = 0; s < m_expect; s = s + 1) begin
                    member_at = -1;
                    for (x = 0; x < 16; x = x + 1) begin
                        c = lc_ctrl[64*x + ((history[5*n + 4][15:10] + 63) % 64)];
                        if (member_group[2*x +: 2] == n && (c == NORM || c == EOS)
                            && lc_sq[64*x + ((history[5*n + 4][15:10] + 63) % 64)] == s) member_at = x;
                    end
                    if (member_at < 0 || column_data[128*n + 8*s +: 8] !== payload(member_at, history[5*n + 4][EB-1:0])) begin
                        errors = errors + 1;
                        if (errors < 20) $display("ERROR %0t group %0d: slot %0d at %h holds %h", $time, n, s,
                                                  history[5*n + 4][EB-1:0], column_data[128*n + 8*s +: 8]);
                    end
                end
                if (column_frame_start[n]) begin
                    x = history[5*n + 4][15:8];
                    if (frame_cn[14*n +: 14] != (n == 0 && cn_expect[x][14] ? cn_expect[x][13:0] : lc_cn[x])) begin
                        errors = errors + 1;
                        $display("ERROR %0t group %0d: Cn %0d in frame %0d", $time, n, frame_cn[14*n +: 14], x);
                    end
                end
            end
        end
        for (n = 0; n < 16; n = n + 1) begin
            if (vcoh_error[n]) vcoh_pulses[n] = vcoh_pulses[n] + 1;
            if (jc_error[n]) jc_pulses[n] = jc_pulses[n] + 1;
        end
    end

    // Line card changes take effect from packet k on
    task send(input integer m, input integer k, input [3:0] ctrl, input [3:0] sq);
        integer j;
        for (j = 0; j < 32; j = j + 1) begin
            lc_ctrl[64*m + (k + j) % 64] = ctrl;
            lc_sq[64*m + (k + j) % 64]   = sq;
        end
    endtask

    // Reset, two groups of three active and some idle members, both readers
    // started in step at MFAS start_frame, and both groups live
    task bring_up(input integer start_frame);
        integer j;
        begin
            rst = 1; running = 0; read_enable = 0; stall_off = 0; dropped = 0;
            position = 0; read_position = 0; provisioned = 0; included = 0; excluded = 0; readmit = 0;
            frame_sample = 0; in_frame = 16'hffff;
            for (j = 0; j < 1024; j = j + 1) begin lc_ctrl[j] = IDLE; lc_sq[j] = 0; lc_vbad[j] = 0; lc_flip[j] = 0; end
            for (j = 0; j < 4096; j = j + 1) lc_jbad[j] = 0;
            for (j = 0; j < 256; j = j + 1) begin lc_cn[j] = 150 + (j * 7) % 40; cn_expect[j] = 0; end
            for (j = 0; j < 4; j = j + 1) begin applies[j] = 0; refusals[j] = 0; end
            for (j = 0; j < 16; j = j + 1) begin vcoh_pulses[j] = 0; jc_pulses[j] = 0; end
            send(0, 0, NORM, 0); send(1, 0, NORM, 1); send(2, 0, EOS, 2);
            send(5, 0, NORM, 0); send(6, 0, EOS, 1);
            for (j = 32; j < 64; j = j + 1) begin
                lc_ctrl[j] = NORM; lc_sq[j] = 0; lc_ctrl[64 + j] = NORM; lc_sq[64 + j] = 1;
                lc_ctrl[128 + j] = EOS; lc_sq[128 + j] = 2; lc_ctrl[320 + j] = NORM; lc_sq[320 + j] = 0;
                lc_ctrl[384 + j] = EOS; lc_sq[384 + j] = 1;
            end
            member_group = {16'h0, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
            member_provisioned = 16'h00ff;
            repeat (20) @(posedge clk);
            #1 rst = 0;
            repeat (4) @(posedge clk);
            #1 running = 4'b0011;
            position[EB-1:0] = {start_frame[7:0], 8'h00};
            position[2*EB-1:EB] = {start_frame[7:0], 8'h00};
            j = 0;
            while (group_live[1:0] != 2'b11 && j < 20000) begin @(posedge clk); j = j + 1; end
            #1;
            if (j == 20000) begin errors = errors + 1; $display("ERROR bring-up: groups never live"); end
            for (j = 0; j < 4; j = j + 1) begin applies[j] = 0; refusals[j] = 0; end
        end
    endtask

    task wait_read(input integer n, input [EB-1:0] p);
        integer j;
        begin
            j = 0;
            @(posedge clk); #1;
            while (!(read_enable[n] && read_position[EB*n +: EB] == p) && j < 20000) begin @(posedge clk); #1; j = j + 1; end
            if (j == 20000) begin errors = errors + 1; $display("ERROR %0t: group %0d never read %h", $time, n, p); end
        end
    endtask

    task cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
            #1;
        end
    endtask

    function integer future_packet(input integer n);
        future_packet = (read_position[EB*n + 10 +: 6] + 2) % 64;
    endfunction

    function [EB-1:0] packet_start(input integer k);
        packet_start = {k[5:0], 2'b00, 8'h00};
    endfunction

    function [EB-1:0] packet_crc(input integer k);
        packet_crc = {k[5:0], 2'b11, 2'd2, 6'd14};
    endfunction

    task expect_count(input [8*40-1:0] what, input integer got, input integer want);
        if (got != want) begin
            errors = errors + 1;
            $display("ERROR %0s: %0d, expected %0d", what, got, want);
        end
    endtask

    // Grow member 3 into group 0: ADD in packet k, EOS in packet k + 1
    task grow_three(input integer k);
        begin
            send(3, k, ADD, 3);
            send(3, k + 1, EOS, 3);
            send(2, k + 1, NORM, 2);
        end
    endtask

    integer k, d, f, w, refused, accepted, earlier;

    initial begin
        // Steady traffic on both groups
        bring_up(16);
        cycles(3000);
        expect_count("steady: drops", dropped, 0);
        expect_count("steady: columns checked", columns > 1000, 1);

        // Bad VCOH CRC on an idle member outside the change (F1 b)
        bring_up(16);
        k = future_packet(0);
        grow_three(k);
        lc_vbad[64*4 + k + 1] = 1;
        wait_read(0, packet_start(k + 3));
        cycles(300);
        expect_count("F1b: applies", applies[0], 1);
        expect_count("F1b: refusals", refusals[0], 0);
        expect_count("F1b: drops", dropped[0], 0);
        expect_count("F1b: VCOH errors on the idle member", vcoh_pulses[4], 1);

        // New EOS member out of frame around APPLY (F1 a, F4), d cycles after
        // the read of the packet's first byte
        refused = 0; accepted = 0;
        for (d = -10; d <= 6; d = d + 1) begin
            bring_up(16);
            k = future_packet(0);
            grow_three(k);
            wait_read(0, packet_start(k + 2) - 30);
            stall_off[0] = 1;
            cycles(30 + d);
            in_frame[3] = 0;
            cycles(200);
            if (dropped[0] !== 1'b1) begin errors = errors + 1; $display("ERROR F1a: d=%0d group 0 still running", d); end
            refused = refused + refusals[0];
            accepted = accepted + applies[0];
        end
        $display("F1a: %0d refused, %0d applied and then dropped", refused, accepted);

        // Idle member readmitted between the CRC byte and the set pass (F1 c)
        bring_up(16);
        k = future_packet(0);
        grow_three(k);
        wait_read(0, packet_start(k + 1));
        in_frame[4] = 0;
        wait_read(0, packet_crc(k + 1));
        cycles(4);
        if (member_ctrl[19:16] != DNU) begin errors = errors + 1; $display("ERROR F1c: member 4 not entered as DNU"); end
        in_frame[4] = 1; readmit[4] = 1;
        cycles(1);
        readmit[4] = 0;
        wait_read(0, packet_start(k + 3));
        expect_count("F1c: applies", applies[0], 1);
        expect_count("F1c: drops", dropped[0], 0);

        // New EOS member out of frame after the CRC byte, earlier the pass visits it (F1 d)
        for (d = -2; d <= 4; d = d + 2) begin
            bring_up(16);
            k = future_packet(0);
            grow_three(k);
            wait_read(0, packet_crc(k + 1));
            cycles(3 + d);
            in_frame[3] = 0;
            cycles(400);
            expect_count("F1d: applies", applies[0], 0);
            expect_count("F1d: refusals", refusals[0], 1);
            expect_count("F1d: drops", dropped[0], 1);
        end

        // Bad packet keeps the fields and writes the good bit (F2)
        bring_up(16);
        k = future_packet(0);
        lc_flip[64*1 + k] = 8'h06;
        wait_read(0, packet_crc(k));
        cycles(5);
        expect_count("F2: SQ of member 1 after a bad packet", member_sq[7:4], 1);
        expect_count("F2: good bit after a bad packet", member_good[1], 0);
        wait_read(0, packet_crc(k + 1));
        cycles(5);
        expect_count("F2: good bit after a good packet", member_good[1], 1);
        expect_count("F2: VCOH errors", vcoh_pulses[1], 1);
        expect_count("F2: applies", applies[0], 0);
        expect_count("F2: drops", dropped[0], 0);

        // No good JC copy on any active member: Cn held (F5)
        bring_up(16);
        f = (read_position[15:8] + 6) % 256;
        lc_cn[f] = lc_cn[(f + 255) % 256] + 9;
        cn_expect[f] = {1'b1, lc_cn[(f + 255) % 256]};
        for (x = 0; x < 3; x = x + 1) lc_jbad[256*x + (f + 255) % 256] = 1;
        wait_read(0, {f[7:0] + 8'd2, 8'h00});
        expect_count("F5: JC errors", jc_pulses[0] + jc_pulses[1] + jc_pulses[2], 3);
        expect_count("F5: drops", dropped[0], 0);

        // Reader started in the middle of a packet (note)
        bring_up(18);
        expect_count("restart: VCOH errors", vcoh_pulses[0] + vcoh_pulses[1] + vcoh_pulses[2], 0);

        // Member moved in the cycle of an APPLY (F3)
        bring_up(16);
        k = future_packet(0);
        grow_three(k);
        wait_read(0, packet_start(k + 2) - 30);
        stall_off = 4'b0011;
        cycles(30 + 3);
        member_group[9:8] = 2'd1;
        cycles(300);
        expect_count("F3: applies", applies[0] + applies[1], 0);
        expect_count("F3: drops", dropped[1:0], 3);

        // Reads in flight when an active member moves: decoded for the old
        // group, and its select bits cleared earlier its first new read (F3)
        bring_up(16);
        k = future_packet(0);
        wait_read(0, packet_crc(k));
        stall_off = 4'b0011;
        earlier = vcoh_pulses[1];
        cycles(1);
        member_group[3:2] = 2'd1;
        w = 0;
        for (x = 1; x <= 4; x = x + 1) begin
            cycles(1);
            if (tb_group_path.member[1].overhead.owner !== (x < 3 ? 4'b0001 : 4'b0010)) begin
                errors = errors + 1;
                $display("ERROR F3: cycle W+%0d, byte of member 1 owned by %b", x, tb_group_path.member[1].overhead.owner);
            end
            for (s = 0; s < 16; s = s + 1)
                if (x >= 3 && crossbar.group[0].select[16*s + 1] !== 1'b0) w = w + 1;
        end
        expect_count("F3: group 0 select bits of the moved member", w, 0);
        expect_count("F3: member 1 CTRL and SQ", member_ctrl[7:4] * 16 + member_sq[7:4], NORM * 16 + 1);
        cycles(200);
        expect_count("F3: VCOH errors of the moved member", vcoh_pulses[1] - earlier, 0);

        $display("%s group_path columns=%0d errors=%0d", errors ? "FAIL" : "PASS", columns, errors);
        $finish;
    end
endmodule
