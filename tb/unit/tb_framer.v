`timescale 1ns/1ps
module tb_framer;
    parameter FRAME_COLUMNS = 64;
    localparam FB = 4*FRAME_COLUMNS;
    localparam PB = $clog2(FB);
    localparam EB = 8 + PB;

    reg clk = 0, rst = 1;
    always #10 clk = ~clk;

    reg valid = 0; reg [7:0] data = 0; reg lane_lost = 0;
    wire member_read, realign, write_enable, in_frame;
    wire [EB-1:0] write_position; wire [7:0] write_data, psi;
    wire fas_error, mfas_error, oof_event;
    integer fas_errors = 0, mfas_errors = 0, oof_events = 0;

    always @(negedge clk) begin
        fas_errors  = fas_errors + fas_error;
        mfas_errors = mfas_errors + mfas_error;
        oof_events  = oof_events + oof_event;
    end

    member_framer #(.FRAME_COLUMNS(FRAME_COLUMNS)) dut (
        .core_clock(clk), .core_reset(rst), .awake(1'b1), .member_valid(valid), .member_data(data),
        .member_read(member_read), .lane_lost(lane_lost), .realign(realign),
        .write_enable(write_enable), .write_position(write_position), .write_data(write_data),
        .in_frame(in_frame), .psi(psi), .fas_error(fas_error), .mfas_error(mfas_error),
        .oof_event(oof_event));

    reg [7:0] sent [0:256*FB-1];
    reg       sent_ok [0:256*FB-1];
    integer errors = 0, writes = 0, realigns = 0, seed = 7, i;
    integer fill_hist [0:2];

    task send_byte(input [7:0] b);
        begin
            while (($random(seed) & 15) == 0) begin valid <= 0; @(posedge clk); end
            valid <= 1; data <= b; @(posedge clk); valid <= 0;
        end
    endtask

    // one frame with MFAS m; fas_bad corrupts a FAS byte, mfas_bad sends m+5
    task send_frame(input integer m, input fas_bad, input mfas_bad, input integer fill);
        integer p; reg [7:0] b;
        begin
            for (p = 0; p < FB; p = p + 1) begin
                if (p < 3) b = 8'hF6;
                else if (p < 6) b = 8'h28;
                else if (p == 6) b = mfas_bad ? m + 5 : m;
                else if (p == 3*FRAME_COLUMNS + 14) b = 8'h08;
                else if ((p % FRAME_COLUMNS) < 16) b = 8'h00;
                else b = $random(seed);
                if (fas_bad && p == 4) b = 8'h29;
                if (p == 0 && fas_bad && m % 2) b = 8'hF7;
                sent[(m % 256)*FB + p] = b; sent_ok[(m % 256)*FB + p] = 1;
                send_byte(b);
            end
            for (p = 0; p < fill; p = p + 1) send_byte(8'h00);
            fill_hist[fill] = fill_hist[fill] + 1;
        end
    endtask

    always @(posedge clk) begin
        if (realign) realigns = realigns + 1;
        if (write_enable) begin
            writes = writes + 1;
            if (sent_ok[write_position] !== 1 || sent[write_position] !== write_data) begin
                $display("ERROR %0t write at mfas %0d pos %0d data %h expected %h", $time,
                         write_position[EB-1:PB], write_position[PB-1:0], write_data, sent[write_position]);
                errors = errors + 1;
            end
        end
    end

    task expect(input cond, input [8*40-1:0] what);
        if (!cond) begin $display("ERROR %0t %0s", $time, what); errors = errors + 1; end
    endtask

    integer m, f, fas0, mfas0, oof0;
    initial begin
        fill_hist[0] = 0; fill_hist[1] = 0; fill_hist[2] = 0;
        for (i = 0; i < 256*FB; i = i + 1) sent_ok[i] = 0;
        repeat (20) @(posedge clk); rst = 0;
        // garbage longer than two frames asks for realign
        while (realigns == 0) send_byte(8'h55);
        repeat (3) @(posedge clk);
        expect(realigns >= 1, "no realign after long hunt");
        expect(!in_frame, "in frame on garbage");
        // partial frame then frames with random fill
        for (i = 0; i < 100; i = i + 1) send_byte(8'h30 + i);
        m = 10;
        send_frame(m, 0, 0, 1); m = m + 1;
        expect(!in_frame, "in frame after one FAS");
        send_frame(m, 0, 0, 2); m = m + 1;
        expect(in_frame, "not in frame after two FAS");
        for (f = 0; f < 30; f = f + 1) begin send_frame(m, 0, 0, f % 3); m = m + 1; end
        expect(psi == 8'h08, "psi");
        // three errored FAS keep frame, the fourth drops it
        fas0 = fas_errors; oof0 = oof_events;
        for (f = 0; f < 3; f = f + 1) begin send_frame(m, 1, 0, 1); m = m + 1; end
        send_frame(m, 0, 0, 0); m = m + 1;
        expect(in_frame && fas_errors == fas0 + 3, "three FAS errors");
        for (f = 0; f < 4; f = f + 1) begin send_frame(m, 1, 0, 2); m = m + 1; end
        expect(!in_frame && oof_events == oof0 + 1 && fas_errors == fas0 + 7, "OOF after four");
        for (f = 0; f < 3; f = f + 1) begin send_frame(m, 0, 0, f); m = m + 1; end
        expect(in_frame, "reframe");
        // one unexpected MFAS counts, two drop
        mfas0 = mfas_errors;
        send_frame(m, 0, 1, 1); m = m + 1;
        send_frame(m, 0, 0, 1); m = m + 1;
        expect(in_frame && mfas_errors == mfas0 + 1, "one MFAS error");
        send_frame(m, 0, 1, 0); m = m + 1;
        send_frame(m, 0, 1, 0); m = m + 1;
        expect(!in_frame && oof_events == oof0 + 2, "OOF after two MFAS");
        for (f = 0; f < 3; f = f + 1) begin send_frame(m, 0, 0, 2); m = m + 1; end
        expect(in_frame, "reframe 2");
        // lane loss
        lane_lost = 1; @(posedge clk); @(posedge clk); lane_lost = 0;
        expect(!in_frame && oof_events == oof0 + 3, "lane loss");
        for (f = 0; f < 300; f = f + 1) begin send_frame(m, 0, 0, $random(seed) & 1 ? 1 : ($random(seed) & 1) * 2); m = m + 1; end
        expect(in_frame && mfas_errors == mfas0 + 3, "long run");
        $display("%s FRAME_COLUMNS=%0d writes=%0d realigns=%0d fas=%0d mfas=%0d oof=%0d fills=%0d/%0d/%0d errors=%0d",
                 errors == 0 ? "PASS" : "FAIL", FRAME_COLUMNS, writes, realigns, fas_errors, mfas_errors, oof_events,
                 fill_hist[0], fill_hist[1], fill_hist[2], errors);
        $finish;
    end
endmodule
