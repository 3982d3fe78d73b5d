// Reverse overhead word to the line card
//
// A 64-bit word goes out most significant bit first, one bit every four core
// cycles, with no gap between words. The fields are taken at the start of
// each word, and the CRC-8 is built bit by bit as bits 47:8 leave, then sent
// from the CRC register in place of bits 7:0. After reset one zero bit goes
// out before the first word.
module reverse_overhead (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire [15:0] member_fail,
    input  wire [3:0]  group_rs_ack,
    input  wire [3:0]  group_aligned,
    output reg         overhead
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    localparam [15:0] SYNC = 16'hF628;

    // bit timing
    reg [1:0] phase;
    wire      next_bit = phase == 2'd3;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // word shifter
    reg [5:0]  bit_index;
    reg [63:0] shifter;
    reg [7:0]  word_count;
    reg [7:0]  crc;

    wire last_bit    = bit_index == 6'd63;
    wire in_crc_span = bit_index >= 6'd16 && bit_index < 6'd56;
    wire in_crc_tail = bit_index >= 6'd56;
    wire crc_feedback = crc[7] ^ shifter[63];

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            bit_index  <= 6'd63;
            shifter    <= 64'd0;
            word_count <= 8'd0;
            crc        <= 8'd0;
            overhead   <= 1'b0;
        end else if (next_bit) begin
            overhead  <= in_crc_tail ? crc[7] : shifter[63];
            bit_index <= bit_index + 6'd1;
            if (last_bit) begin
                shifter    <= {SYNC, member_fail, group_rs_ack, group_aligned, word_count, 16'd0};
                word_count <= word_count + 8'd1;
                crc        <= 8'd0;
            end else begin
                shifter <= {shifter[62:0], 1'b0};
                if (in_crc_span)
                    crc <= {crc[6:0], 1'b0} ^ (crc_feedback ? 8'h07 : 8'h00);
                else if (in_crc_tail)
                    crc <= {crc[6:0], 1'b0};
            end
        end
    end

endmodule
