// Word aligner for one member lane
//
// Four bits arrive per cycle, oldest in bit 3, and a 35-bit history lets us
// test the pattern F6 F6 28 28 at the four bit positions that end in this
// cycle, so two cycles cover all eight offsets. Once it is found we keep that
// offset and hand out one byte every second cycle until realign starts a new
// search. The framer checks the alignment and asks for realign when needed.
module lane_receiver (
    input  wire        lane_clock,
    input  wire        lane_reset,
    input  wire [3:0]  lane_bits,
    input  wire        realign,

    output reg  [7:0]  byte_data,
    output reg         byte_valid,

    output reg         locked,
    output reg  [2:0]  bit_offset,
    output reg  [31:0] realign_count
);

    wire local_reset;

    reset_branch branch (
        .clock      (lane_clock),
        .root_reset (lane_reset),
        .local_reset(local_reset)
    );

    localparam [31:0] PATTERN = 32'hF6F62828;

    // Bit history, newest bit in bit 0
    reg [34:0] history;
    reg        phase;

    always @(posedge lane_clock) begin
        history <= {history[30:0], lane_bits};
    end

    always @(posedge lane_clock or posedge local_reset) begin
        if (local_reset)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // Pattern search
    reg [3:0] match;
    reg       match_phase;
    integer   k;

    always @(posedge lane_clock) begin
        for (k = 0; k < 4; k = k + 1)
            match[k] <= (history[k +: 32] == PATTERN);
        match_phase <= phase;
    end

    reg [1:0] match_offset;

    always @(*) begin
        casez (match)
            4'b???1: match_offset = 2'd0;
            4'b??10: match_offset = 2'd1;
            4'b?100: match_offset = 2'd2;
            default: match_offset = 2'd3;
        endcase
    end

    // Lock and realign
    always @(posedge lane_clock or posedge local_reset) begin
        if (local_reset) begin
            locked        <= 1'b0;
            bit_offset    <= 3'd0;
            realign_count <= 32'd0;
        end else if (realign) begin
            locked        <= 1'b0;
            realign_count <= realign_count + 1'b1;
        end else if (!locked && match != 4'd0) begin
            locked     <= 1'b1;
            bit_offset <= {match_phase, match_offset};
        end
    end

    // Byte output. The match result is one cycle old, so the byte boundary
    // comes round again when the phase equals the phase of the match.
    always @(posedge lane_clock or posedge local_reset) begin
        if (local_reset)
            byte_valid <= 1'b0;
        else
            byte_valid <= locked & ~realign & (phase == bit_offset[2]);
    end

    wire [5:0] byte_end = {4'd0, bit_offset[1:0]};

    always @(posedge lane_clock) begin
        byte_data <= history[byte_end +: 8];
    end

endmodule
