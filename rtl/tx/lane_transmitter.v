// Nine-bit symbols to four bits a cycle, most significant bit first
module lane_transmitter (
    input  wire       tx_clock,
    input  wire       tx_lane_reset,
    input  wire       symbol_load,
    input  wire [1:0] symbol_offset,
    input  wire [8:0] symbol,
    output reg  [3:0] lane_bits
);

    wire local_reset;

    reset_branch branch (
        .clock      (tx_clock),
        .root_reset (tx_lane_reset),
        .local_reset(local_reset)
    );

    // Register the scheduler's symbol and strobes first, because the
    // scheduler serves every lane and may sit far away.
    reg [8:0] landed_symbol;
    reg       landed_load;
    reg [1:0] landed_offset;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            landed_load   <= 1'b0;
            landed_offset <= 2'd0;
        end else begin
            landed_load   <= symbol_load;
            landed_offset <= symbol_offset;
        end
    end

    always @(posedge tx_clock)
        landed_symbol <= symbol;

    // Bits still to send sit at the top of the buffer, so a new symbol goes
    // in below them, 3 - offset places up from the bottom.
    reg  [11:0] buffer;
    wire [11:0] loaded = buffer | ({3'd0, landed_symbol} << (2'd3 - landed_offset));
    wire [11:0] merged = landed_load ? loaded : buffer;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            buffer    <= 12'd0;
            lane_bits <= 4'd0;
        end else begin
            buffer    <= {merged[7:0], 4'd0};
            lane_bits <= merged[11:8];
        end
    end

endmodule
