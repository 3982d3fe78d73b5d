// LUT4 simulation model, four-input lookup table as a tree of 2:1 muxes, so
// an unknown input that is not selected does not make the output unknown
`timescale 1ns / 1ps
module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  A,
    input  B,
    input  C,
    input  D,
    output Z
);

    wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];
    wire [3:0] by_c = C ? by_d[7:4] : by_d[3:0];
    wire [1:0] by_b = B ? by_c[3:2] : by_c[1:0];

    assign Z = A ? by_b[1] : by_b[0];

endmodule
