`timescale 1ns/1ps
module tb_deskew;
    parameter FRAME_COLUMNS = 64;
    localparam FB = 4*FRAME_COLUMNS, PB = $clog2(FB), EB = 8 + PB;
    reg clk = 0, rst = 1; always #10 clk = ~clk;
    reg we = 0, fin = 0, re = 0;
    reg [EB-1:0] wpos = 0, wpos_seen = 0, rpos = 0; reg [7:0] wdata = 0;
    wire in_frame, perr; wire [EB-1:0] write_position, start_position; wire [7:0] rdata;
    integer parity_errors = 0;
    always @(negedge clk) parity_errors = parity_errors + perr;
    deskew_buffer #(.FRAME_COLUMNS(FRAME_COLUMNS)) dut (.core_clock(clk), .core_reset(rst), .awake(1'b1),
        .frame_write_enable(we), .frame_position(wpos), .frame_data(wdata), .frame_in_frame(fin),
        .in_frame(in_frame), .write_position(write_position), .start_position(start_position),
        .read_enable(re), .read_position(rpos), .read_data(rdata), .read_parity_error(perr));
    function [7:0] pattern(input [EB-1:0] p); pattern = p[7:0] ^ {p[EB-1:EB-4], p[11:8]} ^ 8'h5a; endfunction
    integer errors = 0, reads = 0, n;
    reg [EB-1:0] pending [0:2]; reg pv [0:2];
    always @(posedge clk) begin
        pending[2] <= pending[1]; pv[2] <= pv[1]; pending[1] <= rpos; pv[1] <= re;
        if (pv[2]) begin
            reads = reads + 1;
            if (rdata !== pattern(pending[2]) || perr !== 0) begin
                if (!(pending[2] == 800 && perr === 1)) begin
                    $display("ERROR %0t read %0d got %h want %h perr %b", $time, pending[2], rdata, pattern(pending[2]), perr); errors = errors + 1; end
            end
        end
    end
    initial begin
        // the buffer's own reset ends one cycle after the domain reset
        repeat (5) @(posedge clk); rst = 0;
        @(posedge clk);
        // write from mfas 3, reader trails by 100 positions, one frame of fill gaps
        wpos = {8'd3, {PB{1'b0}}} + 2; rpos = wpos;
        for (n = 0; n < 40000; n = n + 1) begin
            @(negedge clk);
            we = (n % 7 != 3); wdata = pattern(wpos); fin = (n > 5);
            re = (n > 120) && (n % 5 != 1) && (wpos - rpos > 70);
            // the buffer registers the framer's write before it acts on it
            @(posedge clk); #1;
            wpos_seen = wpos;
            if (we) wpos = wpos + 1;
            if (re) rpos = rpos + 1;
            if (n == 7 && start_position !== {8'd3, {PB{1'b0}}}) begin $display("ERROR start %h", start_position); errors = errors + 1; end
            if (n > 0 && write_position !== wpos_seen) begin $display("ERROR wpos %h %h", write_position, wpos_seen); errors = errors + 1; end
            // corrupt the stored word at position 300 of the next lap before it is read
            if (n == 100) dut.block[0].ram.storage[800] = dut.block[0].ram.storage[800] ^ 9'h001;
        end
        we = 0; re = 0;
        repeat (5) @(posedge clk);
        if (parity_errors !== 1) begin $display("ERROR parity count %0d", parity_errors); errors = errors + 1; end
        $display("%s deskew reads=%0d parity=%0d errors=%0d", errors ? "FAIL" : "PASS", reads, parity_errors, errors);
        $finish;
    end
endmodule
