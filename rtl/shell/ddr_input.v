// IDDRX2F deserializers for one side's member lanes
//
// Each lane gives four bits per lane clock cycle with the oldest bit in bit
// 3. The cell puts the first bit received on Q0, so Q0 goes to bit 3.
// The forwarded clock is centre-aligned, so each pin goes through a DELAYG
// in ECLK_CENTERED mode, which delays the data by the edge clock insertion
// and keeps the clock edge in the middle of the bit at the IDDRX2F.
module ddr_input #(
    parameter LANES = 8
) (
    input  wire               edge_clock,
    input  wire               lane_clock,
    input  wire               lane_reset,
    input  wire [LANES-1:0]   pins,
    output wire [4*LANES-1:0] bits
);

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_cell
            wire delayed;

            DELAYG #(
                .DEL_MODE ("ECLK_CENTERED")
            ) input_delay (
                .A (pins[lane]),
                .Z (delayed)
            );

            IDDRX2F deserializer (
                .D       (delayed),
                .ECLK    (edge_clock),
                .SCLK    (lane_clock),
                .RST     (lane_reset),
                .ALIGNWD (1'b0),
                .Q0      (bits[4*lane+3]),
                .Q1      (bits[4*lane+2]),
                .Q2      (bits[4*lane+1]),
                .Q3      (bits[4*lane])
            );
        end
    endgenerate

endmodule
