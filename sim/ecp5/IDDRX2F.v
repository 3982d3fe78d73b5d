// IDDRX2F simulation model
//
// D is sampled on both edges of ECLK, and at each rising SCLK the last four
// samples appear with the oldest on Q0 and the newest on Q3, the order of
// the Lattice cell. The word is closed on the falling ECLK edge in the
// second half of SCLK, where SCLK is steady, so the model does not depend on
// the order of simultaneous clock events.
`timescale 1ns / 1ps
module IDDRX2F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "DISABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    // word alignment slip is tied low in this design
    /* verilator lint_off UNUSEDSIGNAL */
    input  ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg Q0,
    output reg Q1,
    output reg Q2,
    output reg Q3
);

    reg       rise_previous;
    reg       rise_latest;
    reg       fall_previous;
    reg [3:0] word;

    always @(posedge ECLK) begin
        rise_previous <= rise_latest;
        rise_latest   <= D;
    end

    always @(negedge ECLK) begin
        fall_previous <= D;
        if (!SCLK)
            word <= {rise_previous, fall_previous, rise_latest, D};
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        else
            {Q0, Q1, Q2, Q3} <= word;
    end

endmodule
