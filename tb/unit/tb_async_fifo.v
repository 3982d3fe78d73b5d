`timescale 1ns/1ps
module tb_async_fifo;
    parameter WIDTH = 8;
    parameter DEPTH_LOG2 = 4;
    parameter MEMORY = "registers";
    parameter OUTPUT_REGISTER = 0;
    parameter HEAD_IN_SRAM = 0;
    parameter real WPERIOD = 20.0;
    parameter real RPERIOD = 11.1;
    parameter integer SEED = 1;

    reg write_clock = 0, read_clock = 0;
    reg write_reset_in = 1, read_reset_in = 1;
    wire write_reset, read_reset;
    reg write_enable = 0, read_enable = 0;
    reg [WIDTH-1:0] write_data;
    wire write_ready, read_valid;
    wire [WIDTH-1:0] read_data;
    wire [DEPTH_LOG2:0] write_fill, read_fill;

    always #(WPERIOD/2) write_clock = ~write_clock;
    always #(RPERIOD/2) read_clock = ~read_clock;

    domain_reset wr (.clock(write_clock), .reset_in(write_reset_in), .reset_out(write_reset));
    domain_reset rr (.clock(read_clock), .reset_in(read_reset_in), .reset_out(read_reset));

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .MEMORY(MEMORY), .OUTPUT_REGISTER(OUTPUT_REGISTER),
                 .HEAD_IN_SRAM(HEAD_IN_SRAM)) dut (
        .write_clock(write_clock), .write_reset(write_reset), .write_enable(write_enable),
        .write_data(write_data), .write_ready(write_ready), .write_fill(write_fill),
        .read_clock(read_clock), .read_reset(read_reset), .read_enable(read_enable),
        .read_data(read_data), .read_valid(read_valid), .read_fill(read_fill));

    integer seq = 0;        // next sequence number to push
    integer seq_min = -1;   // first number pushed after the write side reopened
    integer last = -1;
    integer pushes = 0, pops = 0, errors = 0, resets = 0;
    integer write_probability = 80, read_probability = 80;
    reg hold_enables = 0;
    reg write_was_closed = 0, read_was_closed = 0;
    integer first_write_after = 0, first_read_after = 0;
    integer seed = SEED;
    reg write_open_prev = 0, read_open_prev = 0;
    reg late_capture = 0;
    integer expected;

    // A word carries the low bits of its sequence number when it is narrower than 32 bits.
    localparam CHECK_BITS = (WIDTH < 32) ? WIDTH : 32;
    localparam [31:0] CHECK_MASK = (WIDTH < 32) ? (32'd1 << CHECK_BITS) - 1 : 32'hffffffff;
    wire [31:0] head_number = read_data[CHECK_BITS-1:0];

    always @(*) write_data = {(WIDTH+31)/32{seq[31:0]}};

    integer mismatches = 0;

    // With the head in the SRAM macro, a twin with the head in flops takes
    // the same inputs and the same late captures, and every port of the two
    // must agree at every edge.
    generate
        if (HEAD_IN_SRAM != 0) begin : twin_check
            wire                twin_write_ready, twin_read_valid;
            wire [WIDTH-1:0]    twin_read_data;
            wire [DEPTH_LOG2:0] twin_write_fill, twin_read_fill;

            async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .MEMORY(MEMORY)) twin (
                .write_clock(write_clock), .write_reset(write_reset), .write_enable(write_enable),
                .write_data(write_data), .write_ready(twin_write_ready), .write_fill(twin_write_fill),
                .read_clock(read_clock), .read_reset(read_reset), .read_enable(read_enable),
                .read_data(twin_read_data), .read_valid(twin_read_valid), .read_fill(twin_read_fill));

            always @(posedge write_clock)
                if (twin_write_ready !== write_ready || twin_write_fill !== write_fill) begin
                    if (mismatches < 10)
                        $display("ERROR %0t write side differs from the twin: ready %b/%b fill %0d/%0d", $time,
                                 write_ready, twin_write_ready, write_fill, twin_write_fill);
                    mismatches = mismatches + 1; errors = errors + 1;
                end

            always @(posedge read_clock)
                if (twin_read_valid !== read_valid || twin_read_fill !== read_fill
                    || (read_valid && twin_read_data !== read_data)) begin
                    if (mismatches < 10)
                        $display("ERROR %0t read side differs from the twin: valid %b/%b fill %0d/%0d", $time,
                                 read_valid, twin_read_valid, read_fill, twin_read_fill);
                    mismatches = mismatches + 1; errors = errors + 1;
                end

            always @(posedge twin.write_local_reset) if (late_capture) begin
                force twin.write_reset_meta = 1'b0;
                force twin.write_closed_meta = 1'b0;
                repeat (2) @(posedge read_clock);
                #0.1 release twin.write_reset_meta;
                release twin.write_closed_meta;
            end

            always @(posedge twin.read_local_reset) if (late_capture) begin
                force twin.read_reset_meta = 1'b0;
                force twin.read_closed_meta = 1'b0;
                repeat (2) @(posedge write_clock);
                #0.1 release twin.read_reset_meta;
                release twin.read_closed_meta;
            end
        end
    endgenerate

    // writer
    always @(posedge write_clock) begin
        if (!dut.write_open) write_was_closed <= 1;
        if (write_ready && (dut.write_local_reset || dut.read_reset_at_write || !dut.write_open)) begin
            $display("ERROR %0t write_ready while closed", $time); errors = errors + 1;
        end
        if (write_enable && write_ready) begin
            if (write_was_closed) begin
                seq_min = seq; write_was_closed <= 0;
                if (!write_open_prev) first_write_after = first_write_after + 1;
            end
            seq = seq + 1; pushes = pushes + 1;
        end
        write_open_prev <= dut.write_open;
        #1 write_enable = hold_enables | (($random(seed) % 100 + 100) % 100 < write_probability);
    end

    // reader
    always @(posedge read_clock) begin
        if (!dut.read_open) read_was_closed <= 1;
        if (read_valid && (dut.read_local_reset || dut.write_reset_at_read || !dut.read_open)) begin
            $display("ERROR %0t read_valid while closed", $time); errors = errors + 1;
        end
        // every head word offered is checked, popped or not
        expected = read_was_closed ? seq_min : last + 1;
        if (read_valid && (^read_data === 1'bx || ((head_number ^ expected) & CHECK_MASK) != 0)) begin
            $display("ERROR %0t head word %0d offered, expected %0d (closed %0d, popped %0d)", $time,
                     head_number, expected & CHECK_MASK, read_was_closed, read_enable); errors = errors + 1;
        end
        if (read_enable && read_valid) begin
            if (^read_data === 1'bx) begin
                $display("ERROR %0t unknown read data", $time); errors = errors + 1;
            end
            if (read_was_closed && !read_open_prev) first_read_after = first_read_after + 1;
            last = expected; read_was_closed <= 0; pops = pops + 1;
        end
        read_open_prev <= dut.read_open;
        #1 read_enable = hold_enables | (($random(seed) % 100 + 100) % 100 < read_probability);
    end

    // Late reset capture
    // The other side's first reset and closed flag flops miss the reset for
    // two of their edges, while its pointer flops take the cleared pointer at
    // the first. This is a reset that arrives a whole period after the
    // pointer and then resolves late once more.
    always @(posedge dut.write_local_reset) if (late_capture) begin
        force dut.write_reset_meta = 1'b0;
        force dut.write_closed_meta = 1'b0;
        repeat (2) @(posedge read_clock);
        #0.1 release dut.write_reset_meta;
        release dut.write_closed_meta;
    end

    always @(posedge dut.read_local_reset) if (late_capture) begin
        force dut.read_reset_meta = 1'b0;
        force dut.read_closed_meta = 1'b0;
        repeat (2) @(posedge write_clock);
        #0.1 release dut.read_reset_meta;
        release dut.read_closed_meta;
    end

    task pulse_reset(input integer side, input integer length);
        begin
            resets = resets + 1;
            if (side == 0) begin write_reset_in = 1; #(length); write_reset_in = 0; end
            else           begin read_reset_in = 1;  #(length); read_reset_in = 0; end
        end
    endtask

    integer i;
    initial begin
        #100; write_reset_in = 0; read_reset_in = 0;
        for (i = 0; i < 40; i = i + 1) begin
            #(2000 + ($random(seed) % 500 + 500));
            write_probability = 30 + ($random(seed) % 70 + 70) % 70;
            read_probability  = 30 + ($random(seed) % 70 + 70) % 70;
            if (i % 4 == 2) hold_enables = 1;
            late_capture = i % 8 >= 4;

            // An empty read side, so that a cleared write pointer would offer a stale word
            if (i % 8 == 4) begin
                write_probability = 0; read_probability = 100; #600;
            end
            pulse_reset(i % 2, 1 + ($random(seed) % 50 + 50) % 50);
            #3000 hold_enables = 0;
        end
        #5000;
        $display("%s %0s%0s%0s W=%0d D=%0d pushes=%0d pops=%0d resets=%0d first-cycle writes=%0d reads=%0d errors=%0d",
                 errors == 0 && pops > 1000 ? "PASS" : "FAIL", MEMORY, OUTPUT_REGISTER ? " with output register" : "",
                 HEAD_IN_SRAM ? " with the head in the macro" : "", WIDTH, DEPTH_LOG2, pushes, pops, resets,
                 first_write_after, first_read_after, errors);
        if (HEAD_IN_SRAM)
            $display("twin with the head in flops: %0d differing edges", mismatches);
        $finish;
    end
endmodule
