// Probe of the I/O register check: an SDR input, a DDR input and an output
// with their registers and input delays in the I/O cells, and a flag input
// into the fabric behind its delay. With PLANT_FABRIC_REGISTER the output
// register is in the fabric, and with PLANT_MISSING_DELAY the three inputs
// lose their DELAYG.
module io_register_probe (
    input  wire clock,
    input  wire data_in,
    input  wire flag_in,
    output wire data_out,
    input  wire lane_clock_in,
    input  wire lane_in,
    output reg  lane_out
);

    // SDR input on the primary clock
    wire data_delayed;

`ifdef PLANT_MISSING_DELAY
    assign data_delayed = data_in;
`else
    DELAYG #(
        .DEL_MODE ("SCLK_ZEROHOLD")
    ) data_delay (
        .A (data_in),
        .Z (data_delayed)
    );
`endif

    wire captured;

    IFS1P3DX in_cell (
        .D    (data_delayed),
        .SP   (1'b1),
        .SCLK (clock),
        .CD   (1'b0),
        .Q    (captured)
    );

    // Flag into the fabric, delayed in its I/O cell
    wire flag_delayed;

`ifdef PLANT_MISSING_DELAY
    assign flag_delayed = flag_in;
`else
    DELAYG #(
        .DEL_MODE ("SCLK_ZEROHOLD")
    ) flag_delay (
        .A (flag_in),
        .Z (flag_delayed)
    );
`endif

    reg flag_seen;

    always @(posedge clock)
        flag_seen <= flag_delayed;

`ifdef PLANT_FABRIC_REGISTER
    reg fabric_out;

    always @(posedge clock)
        fabric_out <= !(captured ^ flag_seen);

    assign data_out = fabric_out;
`else
    OFS1P3DX out_cell (
        .D    (!(captured ^ flag_seen)),
        .SP   (1'b1),
        .SCLK (clock),
        .CD   (1'b0),
        .Q    (data_out)
    );
`endif

    // DDR input on an edge clock
    wire edge_clock;
    wire lane_clock;

    ECLKSYNCB sync (
        .ECLKI (lane_clock_in),
        .STOP  (1'b0),
        .ECLKO (edge_clock)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI    (edge_clock),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (lane_clock)
    );

    wire lane_delayed;

`ifdef PLANT_MISSING_DELAY
    assign lane_delayed = lane_in;
`else
    DELAYG #(
        .DEL_MODE ("ECLK_CENTERED")
    ) lane_delay (
        .A (lane_in),
        .Z (lane_delayed)
    );
`endif

    wire [3:0] lane_bits;

    IDDRX2F deserializer (
        .D       (lane_delayed),
        .ECLK    (edge_clock),
        .SCLK    (lane_clock),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .Q0      (lane_bits[3]),
        .Q1      (lane_bits[2]),
        .Q2      (lane_bits[1]),
        .Q3      (lane_bits[0])
    );

    always @(posedge lane_clock)
        lane_out <= ^lane_bits;

endmodule
