// CLKDIVF simulation model, divide by 2.0 only
`timescale 1ns / 1ps
module CLKDIVF #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  CLKI,
    input  RST,
    // word alignment slip is tied low in this design
    /* verilator lint_off UNUSEDSIGNAL */
    input  ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg CDIVX
);

    initial begin
        CDIVX = 1'b0;
        if (DIV != "2.0")
            $display("CLKDIVF model: only DIV 2.0 is modelled");
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST)
            CDIVX <= 1'b0;
        else
            CDIVX <= ~CDIVX;
    end

endmodule
