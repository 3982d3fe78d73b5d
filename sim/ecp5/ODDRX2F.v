// ODDRX2F simulation model
//
// D0 to D3 are taken on the rising SCLK and sent on the following ECLK
// edges, D0 first, the order of the Lattice cell. The word moves to the
// output shifter on the falling ECLK edge in the first half of SCLK, where
// SCLK is steady, so the model does not depend on the order of simultaneous
// clock events.
`timescale 1ns / 1ps
module ODDRX2F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "DISABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  D0,
    input  D1,
    input  D2,
    input  D3,
    input  SCLK,
    input  ECLK,
    input  RST,
    output Q
);

    reg [3:0] held;
    reg [3:0] serial;
    reg       loaded;
    reg       rise_bit;
    reg       fall_bit;

    initial begin
        held     = 4'b0000;
        serial   = 4'b0000;
        loaded   = 1'b0;
        rise_bit = 1'b0;
        fall_bit = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            held <= 4'b0000;
        else
            held <= {D0, D1, D2, D3};
    end

    always @(negedge ECLK) begin
        loaded <= SCLK;
        if (SCLK) begin
            fall_bit <= serial[0];
            serial   <= held;
        end else begin
            fall_bit <= serial[2];
        end
    end

    always @(posedge ECLK)
        rise_bit <= loaded ? serial[3] : serial[1];

    assign Q = ECLK ? rise_bit : fall_bit;

endmodule
