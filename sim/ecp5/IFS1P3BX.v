// IFS1P3BX simulation model, input register in the I/O cell with asynchronous preset
`timescale 1ns / 1ps
module IFS1P3BX #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input      D,
    input      SP,
    input      SCLK,
    input      PD,
    output reg Q
);

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule
