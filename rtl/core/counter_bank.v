// Event counters of the core, kept as 32-bit words in one SRAM
//
// Every counter has a small pending count in flops that takes its events,
// and a sweep visits one word per cycle, adding the pending count to the word
// and writing the sum back. A host read is a visit out of turn whose sum is
// also returned, and forwarding covers two visits of one word in flight at
// once. After a reset the first sweep writes the pending counts over the
// words, and the bank takes no read until that sweep has finished.
module counter_bank (
    input  wire         core_clock,
    input  wire         core_reset,

    input  wire [15:0]  fas_error,
    input  wire [15:0]  mfas_error,
    input  wire [15:0]  vcoh_error,
    input  wire [15:0]  jc_error,
    input  wire [15:0]  parity_error,
    input  wire [15:0]  oof_event,
    input  wire [3:0]   group_drop,
    input  wire [3:0]   group_overflow,
    input  wire [3:0]   group_resize,
    input  wire [19:0]  client_bytes,
    input  wire [3:0]   client_overflow,

    output reg          ready,
    input  wire         read_enable,
    input  wire [6:0]   read_counter,
    output reg          read_valid,
    output reg  [31:0]  read_data
);

    // Word address {family, index}. Families 0 to 5 are the member counters
    // (FAS, MFAS, VCOH, JC, parity, OOF) by member. Family 6 is the group
    // events by {drops, overflows, resizes; group} and family 7 the client
    // events by {bytes, overflows; client}.
    localparam WORDS = 128;

    // Event registers
    reg [95:0] member_event;
    reg [11:0] group_event;
    reg [19:0] byte_event;
    reg [3:0]  overflow_event;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            member_event   <= 96'd0;
            group_event    <= 12'd0;
            byte_event     <= 20'd0;
            overflow_event <= 4'd0;
        end else begin
            member_event   <= {oof_event, parity_error, jc_error, vcoh_error, mfas_error, fas_error};
            group_event    <= {group_resize, group_overflow, group_drop};
            byte_event     <= client_bytes;
            overflow_event <= client_overflow;
        end
    end

    // Visit of this cycle
    reg  [6:0] sweep_address;
    wire [6:0] visit_address = read_enable ? read_counter : sweep_address;
    wire [3:0] visit_index   = visit_address[3:0];

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            sweep_address <= 7'd0;
            ready         <= 1'b0;
        end else if (!read_enable) begin
            sweep_address <= sweep_address + 1'b1;
            if (&sweep_address)
                ready <= 1'b1;
        end
    end

    // Pending counts
    //
    // A word is visited again within 154 cycles, because each read steals a
    // cycle and reads are at least six cycles apart. The counts are sized for
    // 256 cycles, which still holds with a read every other cycle, at one
    // event per frame of at least 256 cycles, a group event every 64 cycles,
    // a client overflow every cycle and 16 client bytes a cycle. Parity errors
    // come only with read bytes, at most 15 in 16 cycles, so 240 fit in 8 bits.
    wire [12:0] pending [0:WORDS-1];

    genvar s;
    generate
        for (s = 0; s < WORDS; s = s + 1) begin : slot
            localparam [6:0] WORD = s;
            localparam FAMILY = s / 16;
            localparam INDEX  = s % 16;
            localparam USED   = FAMILY < 6 || (FAMILY == 6 && INDEX < 12) || (FAMILY == 7 && INDEX < 8);
            localparam WIDTH  = FAMILY == 4 ? 8
                              : FAMILY == 6 ? 3
                              : FAMILY == 7 ? (INDEX < 4 ? 13 : 9)
                              : 2;

            if (USED) begin : count
                wire [4:0] step = FAMILY < 6  ? {4'd0, member_event[s % 96]}
                                : FAMILY == 6 ? {4'd0, group_event[INDEX % 12]}
                                : INDEX < 4   ? byte_event[5*(INDEX % 4) +: 5]
                                :               {4'd0, overflow_event[INDEX % 4]};

                reg  [WIDTH-1:0] value;
                wire [WIDTH-1:0] kept  = (visit_address == WORD) ? {WIDTH{1'b0}} : value;
                wire [13:0]      total = {{(14-WIDTH){1'b0}}, kept} + {9'd0, step};

                // the event of the take cycle starts the next count
                always @(posedge core_clock or posedge core_reset) begin
                    if (core_reset)
                        value <= {WIDTH{1'b0}};
                    else
                        value <= total[WIDTH-1:0];
                end

                assign pending[s] = {{(13-WIDTH){1'b0}}, value};

`ifndef SYNTHESIS
                always @(posedge core_clock) begin
                    if (!core_reset && total[13:WIDTH] != 0)
                        $error("counter_bank: pending count of word %0d overflowed", s);
                end
`endif
            end else begin : unused
                assign pending[s] = 13'd0;
            end
        end
    endgenerate

    // Take, first by index within each family
    wire [12:0] family_take [0:7];

    genvar f;
    generate
        for (f = 0; f < 8; f = f + 1) begin : family
            localparam [2:0] FAMILY = f;

            reg [12:0] taken;

            always @(posedge core_clock) begin
                taken <= pending[{FAMILY, visit_index}];
            end

            assign family_take[f] = taken;
        end
    endgenerate

    // Visit pipeline: take, load, add
    reg        load_valid;
    reg        load_read;
    reg        load_clear;
    reg [6:0]  load_address;
    reg        add_valid;
    reg        add_read;
    reg [6:0]  add_address;
    reg [31:0] add_word;
    reg [12:0] add_taken;
    reg        last_valid;
    reg [6:0]  last_address;

    wire [31:0] sum = add_word + {19'd0, add_taken};

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            load_valid <= 1'b0;
            load_read  <= 1'b0;
            add_valid  <= 1'b0;
            add_read   <= 1'b0;
            last_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            load_valid <= 1'b1;
            load_read  <= read_enable;
            add_valid  <= load_valid;
            add_read   <= load_read;
            last_valid <= add_valid;
            read_valid <= add_read;
        end
    end

    always @(posedge core_clock) begin
        load_clear   <= ~ready;
        load_address <= visit_address;
        add_address  <= load_address;
        last_address <= add_address;
    end

    // Storage
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] stored;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_512x36 words (
        .write_clock  (core_clock),
        .write_enable (add_valid),
        .write_address({2'b00, add_address}),
        .write_data   ({4'd0, sum}),
        .read_clock   (core_clock),
        .read_enable  (1'b1),
        .read_address ({2'b00, visit_address}),
        .read_data    (stored)
    );

    // Load, with forwarding from the two visits still ahead. The SRAM read
    // misses the add stage's write, and the write of the visit before that
    // lands in the cycle of our read, which the macro leaves undefined.
    always @(posedge core_clock) begin
        add_taken <= family_take[load_address[6:4]];

        if (load_clear)
            add_word <= 32'd0;
        else if (add_valid && add_address == load_address)
            add_word <= sum;
        else if (last_valid && last_address == load_address)
            add_word <= read_data;
        else
            add_word <= stored[31:0];
    end

    // Add and write back, the sum also answering a read
    always @(posedge core_clock) begin
        read_data <= sum;
    end

`ifndef SYNTHESIS
    always @(posedge core_clock) begin
        if (!core_reset && read_enable && !ready)
            $error("counter_bank: read taken while the words are cleared");
        if (!core_reset && read_enable && load_read)
            $error("counter_bank: reads in consecutive cycles");
    end
`endif

endmodule
