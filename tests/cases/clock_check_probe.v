// Gated and divided clocks for the clock check, through the wrappers or, planted, in fabric
module clock_check_probe (
    input  wire       clock,
    input  wire       pll_clock,
    input  wire       reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] gated_count,
    output reg  [7:0] divided_count
);

    wire gated_clock;
    wire clock_enable;
    wire divided_clock;

`ifdef PLANT_FABRIC_CLOCKS
    reg enable_held;
    reg half;

    always @(posedge clock) begin
        enable_held <= enable;
        half        <= ~half;
    end

    assign gated_clock   = clock & enable_held;
    assign clock_enable  = 1'b1;
    assign divided_clock = half;
`else
    clock_gate gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clock (gated_clock),
        .clock_enable(clock_enable)
    );

    clock_divider divider (
        .source_clock  (clock),
        .reset         (reset),
        .pll_clock     (pll_clock),
        .divided_clock (divided_clock)
    );
`endif

    always @(posedge gated_clock) begin
        if (clock_enable)
            gated_count <= gated_count + data;
    end

    always @(posedge divided_clock) begin
        divided_count <= divided_count + data;
    end

endmodule
