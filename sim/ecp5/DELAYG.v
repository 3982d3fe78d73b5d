// DELAYG simulation model, fixed input delay passed through with none
`timescale 1ns / 1ps
module DELAYG #(
    /* verilator lint_off UNUSEDPARAM */
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  A,
    output Z
);

    assign Z = A;

endmodule
