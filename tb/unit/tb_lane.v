`timescale 1ns/1ps
module tb_lane;
    reg clk = 0, rst = 1; always #5.5 clk = ~clk;
    reg [3:0] bits = 0; reg realign = 0;
    wire [7:0] byte_data; wire byte_valid, locked; wire [2:0] bit_offset; wire [31:0] realign_count;
    lane_receiver dut (.lane_clock(clk), .lane_reset(rst), .lane_bits(bits), .realign(realign),
        .byte_data(byte_data), .byte_valid(byte_valid), .locked(locked), .bit_offset(bit_offset),
        .realign_count(realign_count));
    // bit stream: frames of 64 bytes starting with FAS, shifted by a chosen offset
    reg [7:0] stream [0:4095];
    integer i, shift, errors = 0, seed = 3, got, start, k, run;
    reg [8*4096-1:0] bitvec;
    integer bitpos;
    task play(input integer offset);
        integer b;
        begin
            bitpos = offset;
            for (b = 0; b < 4096*8 - 8; b = b + 4) begin
                @(negedge clk);
                bits = {bitvec[8*4096-1-bitpos], bitvec[8*4096-2-bitpos], bitvec[8*4096-3-bitpos], bitvec[8*4096-4-bitpos]};
                bitpos = bitpos + 4;
            end
        end
    endtask
    // check: bytes out must match stream at some alignment, each byte once
    integer index; reg synced;
    always @(posedge clk) if (byte_valid && index < 4090) begin
        if (!synced) begin
            for (k = 0; k < 4096; k = k + 1) if (!synced && k >= 5 && stream[k-5]==8'hF6 && stream[k-4]==8'hF6 && stream[k-3]==8'hF6 && stream[k-2]==8'h28 && stream[k-1]==8'h28 && stream[k]==8'h28 && k > index) begin index = k; synced = 1; end
            if (byte_data != 8'h28) begin $display("ERROR first byte %h", byte_data); errors = errors + 1; end
        end else begin
            index = index + 1;
            if (byte_data !== stream[index]) begin $display("ERROR %0t byte %0d got %h want %h", $time, index, byte_data, stream[index]); errors = errors + 1; end
        end
        got = got + 1;
    end
    initial begin
        for (i = 0; i < 4096; i = i + 1) begin
            stream[i] = (i % 64 < 3) ? 8'hF6 : (i % 64 < 6) ? 8'h28 : $random(seed);
            bitvec[8*4096-1-8*i -: 8] = stream[i];
        end
        for (shift = 0; shift < 8; shift = shift + 1) begin
            rst = 1; synced = 0; got = 0; index = 37; repeat (3) @(posedge clk); rst = 0;
            play(shift + 8*37);
            if (!locked || got < 4000 - 400 || !synced) begin $display("ERROR shift %0d locked %0d got %0d", shift, locked, got); errors = errors + 1; end
            $display("shift %0d offset %0d bytes %0d", shift, bit_offset, got);
        end
        @(negedge clk) realign = 1; @(negedge clk) realign = 0;
        if (locked || realign_count != 1) begin $display("ERROR realign"); errors = errors + 1; end
        $display("%s lane errors=%0d", errors ? "FAIL" : "PASS", errors);
        $finish;
    end
endmodule
