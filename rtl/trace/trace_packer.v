// Capture word packer for the members of one side
//
// Every enabled channel whose member is on this side shifts in that
// member's bytes and completes a word at every fourth byte, first byte in
// bits 31:24. Finished words wait in one register per channel and enter the
// side's capture FIFO one per cycle, lowest channel first. A word that finds
// its channel's register still full is lost, and the channel's next word
// into the FIFO carries the gap flag.
module trace_packer #(
    parameter SIDE = 0
) (
    input  wire        lane_clock,
    input  wire        lane_reset,
    input  wire [63:0] member_byte,
    input  wire [7:0]  member_byte_valid,

    // sdram domain, held while run is high
    input  wire        capture_run,
    input  wire        capture_epoch,
    input  wire [3:0]  capture_enable,
    input  wire [15:0] capture_member,

    output wire        fifo_write,
    output wire [35:0] fifo_data,
    input  wire        fifo_ready
);

    // Settings from the sdram domain
    wire        run;
    wire        epoch;
    wire [3:0]  enable;
    wire [15:0] member;

    sync_bit #(.WIDTH(22)) settings_sync (
        .clock    (lane_clock),
        .reset    (lane_reset),
        .data_in  ({capture_run, capture_epoch, capture_enable, capture_member}),
        .data_out ({run, epoch, enable, member})
    );

    // Word assembly
    reg  [23:0]  shift [0:3];
    reg  [1:0]   count [0:3];
    reg  [3:0]   word_valid;
    reg  [31:0]  word [0:3];
    reg  [3:0]   lost;
    reg  [3:0]   word_gap;
    wire [3:0]   taken;
    wire [3:0]   complete;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : channel
            wire [3:0] number = member[4*c +: 4];
            wire       mine   = run & enable[c] & (number[3] == SIDE);
            wire [7:0] value  = member_byte[8*number[2:0] +: 8];
            wire       arrive = mine & member_byte_valid[number[2:0]];

            assign complete[c] = arrive & (count[c] == 2'd3);

            always @(posedge lane_clock or posedge lane_reset) begin
                if (lane_reset) begin
                    count[c]      <= 2'd0;
                    word_valid[c] <= 1'b0;
                    lost[c]       <= 1'b0;
                    word_gap[c]   <= 1'b0;
                end else if (!run) begin
                    count[c]      <= 2'd0;
                    word_valid[c] <= 1'b0;
                    lost[c]       <= 1'b0;
                    word_gap[c]   <= 1'b0;
                end else begin
                    if (arrive)
                        count[c] <= count[c] + 2'd1;

                    // A lost word marks the next word that gets a register.
                    if (complete[c] && word_valid[c] && !taken[c]) begin
                        lost[c] <= 1'b1;
                    end else if (complete[c]) begin
                        lost[c]     <= 1'b0;
                        word_gap[c] <= lost[c];
                    end

                    if (complete[c] && (!word_valid[c] || taken[c]))
                        word_valid[c] <= 1'b1;
                    else if (taken[c])
                        word_valid[c] <= 1'b0;
                end
            end

            always @(posedge lane_clock) begin
                if (arrive)
                    shift[c] <= {shift[c][15:0], value};
                if (complete[c] && (!word_valid[c] || taken[c]))
                    word[c] <= {shift[c], value};
            end
        end
    endgenerate

    // One word a cycle into the FIFO, lowest channel first
    reg [1:0] pick;

    always @(*) begin
        casez (word_valid)
            4'b???1: pick = 2'd0;
            4'b??10: pick = 2'd1;
            4'b?100: pick = 2'd2;
            default: pick = 2'd3;
        endcase
    end

    assign fifo_write = |word_valid;
    assign fifo_data  = {epoch, word_gap[pick], pick, word[pick]};
    assign taken      = (fifo_write && fifo_ready) ? (4'b0001 << pick) : 4'b0000;

endmodule
