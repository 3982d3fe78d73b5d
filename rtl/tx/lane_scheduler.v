// Symbol slots, markers and lane assignment for the 16 output lanes
//
// Nine tx cycles carry four 9-bit symbols on every lane, so slots start on
// cycles 0, 2, 4 and 6 of a nine-cycle count. Each slot is asked of the
// client transmitters four cycles ahead. Their columns are shifted up to
// each client's first lane by two shifters, each serving two clients in
// consecutive cycles, and merged by OR, because a column is zero above its
// lane count and an idle column is cleared as it is shifted. Every slot
// whose number is a multiple of 2,048 is a marker column on the lanes of
// enabled clients.
module lane_scheduler (
    input  wire             tx_clock,
    input  wire             tx_reset,

    output reg              slot_request,
    output reg              slot_marker,

    input  wire [3:0]       column_valid,
    input  wire [4*128-1:0] column_data,
    input  wire [3:0]       client_enable,
    input  wire [4*4-1:0]   first_lane,
    input  wire [4*5-1:0]   lane_count,
    input  wire [3:0]       squelched,

    output reg              symbol_load,
    output reg  [1:0]       symbol_offset,
    output reg  [16*9-1:0]  lane_symbol
);

    wire local_reset;

    reset_branch branch (
        .clock      (tx_clock),
        .root_reset (tx_reset),
        .local_reset(local_reset)
    );

    localparam [8:0] IDLE = 9'h100;

    // Slot timing

    reg [3:0]  cycle;
    reg [10:0] slot;
    reg        column_marker;
    reg        shift_first;
    reg        shift_second;
    reg        shift_done;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            cycle         <= 4'd0;
            slot          <= 11'd0;
            slot_request  <= 1'b0;
            slot_marker   <= 1'b1;
            column_marker <= 1'b0;
            shift_first   <= 1'b0;
            shift_second  <= 1'b0;
            shift_done    <= 1'b0;
            symbol_load   <= 1'b0;
            symbol_offset <= 2'd0;
        end else begin
            cycle <= (cycle == 4'd8) ? 4'd0 : cycle + 4'd1;
            // registered, so requests fall on cycles 5, 7, 0 and 2
            slot_request <= (cycle == 4'd4) || (cycle == 4'd6) || (cycle == 4'd8) || (cycle == 4'd1);
            if (slot_request) begin
                slot          <= slot + 11'd1;
                slot_marker   <= slot == 11'd2047;
                column_marker <= slot_marker;
            end
            shift_first  <= slot_request;
            shift_second <= shift_first;
            shift_done   <= shift_second;

            // registered, so these mark cycles 0, 2, 4 and 6
            symbol_load   <= (cycle == 4'd8) || (cycle == 4'd1) || (cycle == 4'd3) || (cycle == 4'd5);
            symbol_offset <= (cycle == 4'd8) ? 2'd0 :
                             (cycle == 4'd1) ? 2'd1 :
                             (cycle == 4'd3) ? 2'd2 : 2'd3;
        end
    end

    // Lane owners

    // Three register stages, since the configuration is static and this
    // compare and priority chain does not fit one tx cycle: the ranges, then
    // which clients cover each lane, then the winner and its lane index.
    reg [4*5-1:0] range_start;
    reg [4*5-1:0] range_end;
    reg [3:0]     range_enable;
    integer       client;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            range_start  <= 20'd0;
            range_end    <= 20'd0;
            range_enable <= 4'd0;
        end else begin
            for (client = 0; client < 4; client = client + 1) begin
                range_start[5*client +: 5] <= {1'b0, first_lane[4*client +: 4]};
                range_end[5*client +: 5]   <= {1'b0, first_lane[4*client +: 4]} + lane_count[5*client +: 5];
            end
            range_enable <= client_enable;
        end
    end

    reg [4*16-1:0] covered;
    reg [4*4-1:0]  covered_start;
    integer        cover_client;
    integer        cover_lane;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            covered       <= 64'd0;
            covered_start <= 16'd0;
        end else begin
            for (cover_client = 0; cover_client < 4; cover_client = cover_client + 1) begin
                for (cover_lane = 0; cover_lane < 16; cover_lane = cover_lane + 1)
                    covered[16*cover_client + cover_lane] <= range_enable[cover_client] &&
                                                             cover_lane >= range_start[5*cover_client +: 5] &&
                                                             cover_lane < range_end[5*cover_client +: 5];
                covered_start[4*cover_client +: 4] <= range_start[5*cover_client +: 4];
            end
        end
    end

    reg [15:0]     owned_next;
    reg [2*16-1:0] owner_next;
    reg [4*16-1:0] index_next;
    integer        lane;
    integer        candidate;

    // lowest client wins where ranges overlap
    always @(*) begin
        owned_next = 16'd0;
        owner_next = 32'd0;
        index_next = 64'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            for (candidate = 3; candidate >= 0; candidate = candidate - 1) begin
                if (covered[16*candidate + lane]) begin
                    owned_next[lane]        = 1'b1;
                    owner_next[2*lane +: 2] = candidate[1:0];
                    index_next[4*lane +: 4] = lane[3:0] - covered_start[4*candidate +: 4];
                end
            end
        end
    end

    reg [15:0]     lane_owned;
    reg [2*16-1:0] lane_owner;
    reg [4*16-1:0] lane_index;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            lane_owned <= 16'd0;
            lane_owner <= 32'd0;
            lane_index <= 64'd0;
        end else begin
            lane_owned <= owned_next;
            lane_owner <= owner_next;
            lane_index <= index_next;
        end
    end

    // Shift onto lanes

    function [127:0] shift_bytes;
        input [127:0] value;
        input [3:0]   amount;
        reg   [127:0] step1, step2, step3;
        begin
            step1       = amount[0] ? {value[119:0], 8'd0}  : value;
            step2       = amount[1] ? {step1[111:0], 16'd0} : step1;
            step3       = amount[2] ? {step2[95:0], 32'd0}  : step2;
            shift_bytes = amount[3] ? {step3[63:0], 64'd0}  : step3;
        end
    endfunction

    // Each shifter's amount is chosen a cycle early from the registered
    // ranges, since first_lane comes from flops in the client transmitters.
    // shift_first pulses are at least two cycles apart, so the cycle after
    // one is always shift_second.
    reg [3:0] low_amount;
    reg [3:0] high_amount;

    always @(posedge tx_clock) begin
        low_amount  <= shift_first ? range_start[1*5 +: 4] : range_start[0*5 +: 4];
        high_amount <= shift_first ? range_start[3*5 +: 4] : range_start[2*5 +: 4];
    end

    wire [127:0] low_pair  = shift_bytes(shift_second ? column_data[1*128 +: 128] : column_data[0*128 +: 128],
                                         low_amount);
    wire [127:0] high_pair = shift_bytes(shift_second ? column_data[3*128 +: 128] : column_data[2*128 +: 128],
                                         high_amount);

    reg [4*128-1:0] shifted;
    reg [3:0]       slot_valid;
    reg [3:0]       slot_squelched;
    reg             slot_is_marker;

    always @(posedge tx_clock) begin
        if (shift_first) begin
            shifted[0*128 +: 128] <= column_valid[0] ? low_pair : 128'd0;
            shifted[2*128 +: 128] <= column_valid[2] ? high_pair : 128'd0;
        end
        if (shift_second) begin
            shifted[1*128 +: 128] <= column_valid[1] ? low_pair : 128'd0;
            shifted[3*128 +: 128] <= column_valid[3] ? high_pair : 128'd0;
            slot_valid     <= column_valid;
            slot_squelched <= squelched;
            slot_is_marker <= column_marker;
        end
    end

    // Symbols

    wire [127:0] lane_bytes = shifted[0 +: 128] | shifted[128 +: 128] |
                              shifted[256 +: 128] | shifted[384 +: 128];

    reg [16*9-1:0] symbol_next;
    reg [1:0]      owner;
    integer        slot_lane;

    always @(*) begin
        for (slot_lane = 0; slot_lane < 16; slot_lane = slot_lane + 1) begin
            owner = lane_owner[2*slot_lane +: 2];
            if (!lane_owned[slot_lane])
                symbol_next[9*slot_lane +: 9] = IDLE;
            else if (slot_is_marker)
                symbol_next[9*slot_lane +: 9] = {2'b11, slot_squelched[owner], owner, lane_index[4*slot_lane +: 4]};
            else if (slot_valid[owner])
                symbol_next[9*slot_lane +: 9] = {1'b0, lane_bytes[8*slot_lane +: 8]};
            else
                symbol_next[9*slot_lane +: 9] = IDLE;
        end
    end

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset)
            lane_symbol <= {16{IDLE}};
        else if (shift_done)
            lane_symbol <= symbol_next;
    end

endmodule
