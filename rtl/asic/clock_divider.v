// Clock divided by two, or the PLL output that makes the same clock on the FPGA
module clock_divider (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire source_clock,
    input  wire reset,
    input  wire pll_clock,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire divided_clock
);

`ifdef ASIC
    reg half;

    always @(posedge source_clock or posedge reset) begin
        if (reset)
            half <= 1'b0;
        else
            half <= ~half;
    end

    assign divided_clock = half;
`else
    assign divided_clock = pll_clock;
`endif

endmodule
