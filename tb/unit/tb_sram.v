`timescale 1ns/1ps
// SRAM macro models: reads beside and after a write, and planted collisions
module tb_sram;
    parameter PLANT = 0;

    reg clock      = 1'b0;
    reg slow_clock = 1'b0;

    always #5 clock = ~clock;

    // rising edges at 5, 20, 35 ns and so on, so every other one meets a clock edge
    initial begin
        #5 slow_clock = 1'b1;
        forever #7.5 slow_clock = ~slow_clock;
    end

    function [35:0] pattern;
        input [10:0] address;
        pattern = {4{address[8:0]}} ^ 36'h5a5a5a5a5;
    endfunction

    // Both ports on one clock
    reg         write_enable  = 1'b0;
    reg  [10:0] write_address = 11'd0;
    reg  [35:0] write_data    = 36'd0;
    reg         read_enable   = 1'b0;
    reg  [10:0] read_address  = 11'd0;
    wire [8:0]  narrow_data;
    wire [35:0] wide_data;

    sram_2kx9 narrow (
        .write_clock  (clock),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data[8:0]),
        .read_clock   (clock),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (narrow_data)
    );

    sram_512x36 wide (
        .write_clock  (clock),
        .write_enable (write_enable),
        .write_address(write_address[8:0]),
        .write_data   (write_data),
        .read_clock   (clock),
        .read_enable  (read_enable),
        .read_address (read_address[8:0]),
        .read_data    (wide_data)
    );

    // Read port on the slow clock
    reg         crossing_write         = 1'b0;
    reg  [8:0]  crossing_write_address = 9'd0;
    reg  [35:0] crossing_write_data    = 36'd0;
    reg         crossing_read          = 1'b0;
    reg  [8:0]  crossing_read_address  = 9'd0;
    wire [35:0] crossing_data;

    sram_512x36 crossing (
        .write_clock  (clock),
        .write_enable (crossing_write),
        .write_address(crossing_write_address),
        .write_data   (crossing_write_data),
        .read_clock   (slow_clock),
        .read_enable  (crossing_read),
        .read_address (crossing_read_address),
        .read_data    (crossing_data)
    );

    integer errors     = 0;
    integer collisions = 0;
    integer a;

    task check_shared;
        input [10:0] address;
        input [35:0] expected;
        begin
            if (narrow_data !== expected[8:0] || wide_data !== expected) begin
                $display("FAIL tb_sram: read of %0d gave %h and %h, expected %h at %0t",
                         address, narrow_data, wide_data, expected, $time);
                errors = errors + 1;
            end
        end
    endtask

    task check_crossing;
        input [8:0]  address;
        input [35:0] expected;
        begin
            if (crossing_data !== expected) begin
                $display("FAIL tb_sram: read of %0d across clocks gave %h, expected %h at %0t",
                         address, crossing_data, expected, $time);
                errors = errors + 1;
            end
        end
    endtask

    // a few ns before the next edge that both clocks share
    task before_shared_edge;
        begin
            #1;
            while (($time % 30) != 3)
                #1;
        end
    endtask

    initial begin
        // Each word read in the cycle after its write, beside the next write
        @(negedge clock);
        for (a = 0; a < 16; a = a + 1) begin
            write_enable  = 1'b1;
            write_address = a;
            write_data    = pattern(a);
            read_enable   = a > 0;
            read_address  = a - 1;
            @(negedge clock);
            if (a > 0)
                check_shared(a - 1, pattern(a - 1));
        end
        write_enable = 1'b0;
        read_enable  = 1'b0;
        @(negedge clock);

        // Read and write of one word in one cycle
        if (PLANT) begin
            write_enable  = 1'b1;
            write_address = 11'd5;
            write_data    = ~pattern(5);
            read_enable   = 1'b1;
            read_address  = 11'd5;
            @(negedge clock);
            write_enable = 1'b0;
            collisions   = collisions + 2;
            if (narrow_data !== 9'bx || wide_data !== 36'bx) begin
                $display("FAIL tb_sram: collision read gave %h and %h, not all X", narrow_data, wide_data);
                errors = errors + 1;
            end
            @(negedge clock);
            read_enable = 1'b0;
            check_shared(5, ~pattern(5));
        end

        // Two clocks: another word read at a shared edge, a word read 5 ns
        // after its write, and a word read 30 ns after its write
        before_shared_edge;
        crossing_write         = 1'b1;
        crossing_write_address = 9'd6;
        crossing_write_data    = pattern(6);
        #10;
        crossing_write = 1'b0;

        before_shared_edge;
        crossing_write         = 1'b1;
        crossing_write_address = 9'd8;
        crossing_write_data    = pattern(8);
        crossing_read          = 1'b1;
        crossing_read_address  = 9'd6;
        #10;
        check_crossing(6, pattern(6));
        crossing_write_address = 9'd7;
        crossing_write_data    = pattern(7);
        crossing_read_address  = 9'd7;
        #10;
        check_crossing(7, pattern(7));
        crossing_write         = 1'b0;
        crossing_read_address  = 9'd8;
        #15;
        check_crossing(8, pattern(8));
        crossing_read = 1'b0;

        // Read and write of one word at a shared edge
        if (PLANT) begin
            before_shared_edge;
            crossing_write         = 1'b1;
            crossing_write_address = 9'd6;
            crossing_write_data    = ~pattern(6);
            crossing_read          = 1'b1;
            crossing_read_address  = 9'd6;
            #10;
            crossing_write = 1'b0;
            crossing_read  = 1'b0;
            collisions     = collisions + 1;
            if (crossing_data !== 36'bx) begin
                $display("FAIL tb_sram: collision read across clocks gave %h, not all X", crossing_data);
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("PASS tb_sram plant=%0d collisions=%0d", PLANT, collisions);
        else
            $display("FAIL tb_sram: %0d errors", errors);
        $finish;
    end

endmodule
