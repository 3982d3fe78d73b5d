// Peak delay of every member, kept in a 16-word memory
//
// The group readers offer one member's sample per cycle, in member order, and
// the store reads that member's peak and writes back the larger of the two in
// the next cycle, its update cycle. A restart writes the sample alone: a host
// clear taken in the update, a sleeping member (0), or the counter clear after
// a reset. A word is written one cycle after its read and read again 16
// cycles later, so no read meets a write of the same word.
module peak_store #(
    parameter WIDTH = 17
) (
    input  wire             core_clock,
    input  wire             core_reset,
    input  wire             ready,

    input  wire [3:0]       sample_member,
    input  wire [WIDTH-1:0] sample,
    input  wire [15:0]      member_asleep,

    output reg  [3:0]       update_member,
    input  wire             clear,
    output wire [WIDTH-1:0] peak
);

    reg [WIDTH-1:0] storage [0:15];

    // Read in the sample cycle
    reg             update_valid;
    reg [WIDTH-1:0] held_sample;
    reg [WIDTH-1:0] stored;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset)
            update_valid <= 1'b0;
        else
            update_valid <= 1'b1;
    end

    always @(posedge core_clock) begin
        update_member <= sample_member;
        held_sample   <= sample;
        stored        <= storage[sample_member];
    end

    // Update, the larger value or a restart
    wire asleep  = member_asleep[update_member];
    wire restart = clear || asleep || !ready;
    wire larger  = held_sample > stored;
    wire take    = !asleep && (restart || larger);

    assign peak = take ? held_sample : restart ? {WIDTH{1'b0}} : stored;

    always @(posedge core_clock) begin
        if (update_valid)
            storage[update_member] <= peak;
    end

`ifndef SYNTHESIS
    always @(posedge core_clock) begin
        if (!core_reset && update_valid && update_member == sample_member)
            $error("peak_store: word %0d read and written in one cycle", update_member);
        if (!core_reset && update_valid && update_member + 4'd1 != sample_member)
            $error("peak_store: member %0d sampled out of turn after %0d", sample_member, update_member);
    end
`endif

endmodule
