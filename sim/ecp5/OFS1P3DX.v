// OFS1P3DX simulation model, output register in the I/O cell with asynchronous clear
`timescale 1ns / 1ps
module OFS1P3DX #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input      D,
    input      SP,
    input      SCLK,
    input      CD,
    output reg Q
);

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule
