// Integrated clock gate with test enable, or a clock enable on the FPGA
module clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock,
    output wire clock_enable
);

`ifdef ASIC
    // Latch open while the clock is low, so the gated clock cannot glitch
    reg latched_enable;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!clock)
            latched_enable = enable | test_enable;
    end
    /* verilator lint_on LATCH */

    assign gated_clock  = clock & latched_enable;
    assign clock_enable = 1'b1;
`else
    // The clock runs on, and the flops behind the gate hold on clock_enable.
    assign gated_clock  = clock;
    assign clock_enable = enable | test_enable;
`endif

endmodule
