// ODDRX2F serializers for one side's output lanes and forwarded clock
//
// Bit 3 of each lane's nibble is sent first, on D0. The forwarded clock is
// one more ODDRX2F sending 1010, so its edges fall on the bit boundaries.
// The nibbles are registered once more in front of the cells, so the placer
// can cover the distance from the transmitters to the bank in two steps.
module ddr_output #(
    parameter LANES = 8
) (
    input  wire               edge_clock,
    input  wire               transmit_clock,
    input  wire               ddr_reset,
    input  wire [4*LANES-1:0] bits,
    output wire [LANES-1:0]   pins,
    output wire               clock_pin
);

    reg [4*LANES-1:0] held_bits;

    always @(posedge transmit_clock)
        held_bits <= bits;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_cell
            ODDRX2F serializer (
                .D0   (held_bits[4*lane+3]),
                .D1   (held_bits[4*lane+2]),
                .D2   (held_bits[4*lane+1]),
                .D3   (held_bits[4*lane]),
                .SCLK (transmit_clock),
                .ECLK (edge_clock),
                .RST  (ddr_reset),
                .Q    (pins[lane])
            );
        end
    endgenerate

    ODDRX2F clock_serializer (
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .SCLK (transmit_clock),
        .ECLK (edge_clock),
        .RST  (ddr_reset),
        .Q    (clock_pin)
    );

endmodule
