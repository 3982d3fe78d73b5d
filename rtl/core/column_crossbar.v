// Column crossbar of the four groups
//
// Every group puts the member bytes at stage A into SQ order through its own
// 256 select bits, one per slot and member, in two AND-OR levels of eight
// members. Each resequencer writes the next select bits one member per cycle
// during its set pass and loads them after APPLY. The member bytes are already
// registers in the member decoders, so nothing is registered here before the
// first level. Each member sends one copy of its byte per group.
module column_crossbar (
    input  wire         core_clock,

    input  wire [511:0] member_data,
    input  wire [63:0]  member_next_owner,

    input  wire [63:0]  select_write,
    input  wire [63:0]  select_slots,
    input  wire [3:0]   select_load,

    output reg  [511:0] column_data
);

    genvar g;
    genvar s;
    genvar m;
    genvar b;

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            reg  [255:0] select_next;
            reg  [255:0] select;
            reg  [255:0] half_column;

            for (m = 0; m < 16; m = m + 1) begin : member
                wire owned = member_next_owner[4*m + g];

                for (s = 0; s < 16; s = s + 1) begin : slot
                    always @(posedge core_clock) begin
                        if (select_write[16*g + m])
                            select_next[16*s + m] <= select_slots[16*g + s];
                    end

                    // No reset here. A select bit is cleared whenever the read
                    // that reaches stage A next was made for another group, and
                    // the members hold no group through core reset, so every
                    // bit is clear when the reset ends.
                    always @(posedge core_clock) begin
                        if (!owned)
                            select[16*s + m] <= 1'b0;
                        else if (select_load[g])
                            select[16*s + m] <= select_next[16*s + m];
                    end
                end
            end

            for (b = 0; b < 128; b = b + 1) begin : column_bit
                wire [15:0] taken;

                for (m = 0; m < 16; m = m + 1) begin : member_bit
                    assign taken[m] = member_data[32*m + 8*g + b%8] & select[16*(b/8) + m];
                end

                always @(posedge core_clock) begin
                    half_column[2*b]     <= |taken[7:0];
                    half_column[2*b + 1] <= |taken[15:8];
                    column_data[128*g + b] <= half_column[2*b] | half_column[2*b + 1];
                end
            end
        end
    endgenerate

endmodule
