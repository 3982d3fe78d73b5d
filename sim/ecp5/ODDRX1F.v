// ODDRX1F simulation model
//
// D0 and D1 are taken on the rising SCLK. D0 is sent while SCLK is high and
// D1 while it is low, the order of the Lattice cell, so D0 = 0 and D1 = 1
// give a copy of SCLK inverted.
`timescale 1ns / 1ps
module ODDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "DISABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  D0,
    input  D1,
    input  SCLK,
    input  RST,
    output Q
);

    reg rise_bit;
    reg fall_held;
    reg fall_bit;

    initial begin
        rise_bit  = 1'b0;
        fall_held = 1'b0;
        fall_bit  = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_bit  <= 1'b0;
            fall_held <= 1'b0;
        end else begin
            rise_bit  <= D0;
            fall_held <= D1;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= fall_held;
    end

    assign Q = SCLK ? rise_bit : fall_bit;

endmodule
