// Symbol slots, markers and lane assignment for the 16 output lanes
//
// Nine tx cycles carry four 9-bit symbols on every lane, so slots start on
// cycles 2, 4, 6 and 8 of a nine-cycle count. Each slot is asked of the
// client transmitters six cycles ahead, and their columns and status are
// registered here before use. The columns are shifted up to each client's
// first lane by two shifters of two stages, each serving two clients in
// consecutive cycles, and merged by OR, because a column is zero above its
// lane count and a column that may not go out is cleared as it is shifted.
// Every slot whose number is a multiple of 2,048 is a marker column on the
// lanes of each client's present range, enabled or not. A lane passes to
// another client only once its owner's range has let it go.
//
// The nine-cycle count and the symbol register belong to the lane output
// stage, which only tx_lane_reset clears, so the lanes keep their symbol
// phase through a tx reset and send idle while it lasts. After tx_reset the
// slots start from 0, with a marker, once every client's status has landed.
module lane_scheduler (
    input  wire             tx_clock,
    input  wire             tx_lane_reset,
    input  wire             tx_reset,
    input  wire             lane_idle,

    output reg              slot_request,
    output reg              slot_marker,

    input  wire [3:0]       status_valid,
    input  wire [3:0]       column_valid,
    input  wire [4*128-1:0] column_data,
    input  wire [4*5-1:0]   column_count,
    input  wire [3:0]       range_valid,
    input  wire [4*4-1:0]   first_lane,
    input  wire [4*5-1:0]   lane_count,
    input  wire [3:0]       squelched,

    output reg              symbol_load,
    output reg  [1:0]       symbol_offset,
    output reg  [16*9-1:0]  lane_symbol
);

    wire output_reset;
    wire local_reset;

    reset_branch output_branch (
        .clock      (tx_clock),
        .root_reset (tx_lane_reset),
        .local_reset(output_reset)
    );

    reset_branch branch (
        .clock      (tx_clock),
        .root_reset (tx_reset),
        .local_reset(local_reset)
    );

    localparam [8:0] IDLE = 9'h100;

    // Symbol timing

    reg [3:0] cycle;
    reg       idle_landed;

    always @(posedge tx_clock or posedge output_reset) begin
        if (output_reset) begin
            cycle         <= 4'd0;
            symbol_load   <= 1'b0;
            symbol_offset <= 2'd0;
            idle_landed   <= 1'b1;
        end else begin
            cycle <= (cycle == 4'd8) ? 4'd0 : cycle + 4'd1;

            // registered, so these mark cycles 2, 4, 6 and 8
            symbol_load   <= (cycle == 4'd1) || (cycle == 4'd3) || (cycle == 4'd5) || (cycle == 4'd7);
            symbol_offset <= (cycle == 4'd1) ? 2'd0 :
                             (cycle == 4'd3) ? 2'd1 :
                             (cycle == 4'd5) ? 2'd2 : 2'd3;
            idle_landed   <= lane_idle;
        end
    end

    // Start after a reset

    // The first status after a release can be the value that the crossing
    // held through the reset, so the slots wait for the second one, which
    // the core offered after the release and which carries the range that
    // it holds now.
    reg [3:0] status_landed;
    reg [3:0] status_first;
    reg [3:0] status_fresh;
    reg       started;
    reg [3:0] range_held;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            status_landed <= 4'd0;
            status_first  <= 4'd0;
            status_fresh  <= 4'd0;
            started       <= 1'b0;
        end else begin
            status_landed <= status_valid;
            status_first  <= status_first | status_landed;
            status_fresh  <= status_fresh | (status_landed & status_first);
            started       <= started | (&status_fresh && &range_held);
        end
    end

    // Slot timing

    reg [10:0] slot;
    reg        slot_due;
    reg        column_marker;
    reg        shift_first;
    reg        shift_second;
    reg        shift_third;
    reg        shift_done;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            slot          <= 11'd0;
            slot_request  <= 1'b0;
            slot_due      <= 1'b0;
            slot_marker   <= 1'b1;
            column_marker <= 1'b0;
            shift_done    <= 1'b0;
        end else begin
            // registered, so requests fall on cycles 4, 6, 8 and 1, and each
            // transmitter sees its own copy a cycle later
            slot_request <= started &&
                            ((cycle == 4'd3) || (cycle == 4'd5) || (cycle == 4'd7) || (cycle == 4'd0));
            slot_due     <= slot_request;
            if (slot_due) begin
                slot          <= slot + 11'd1;
                slot_marker   <= slot == 11'd2047;
                column_marker <= slot_marker;
            end
            shift_done <= shift_third;
        end
    end

    // Copy the shift steps, each copy driving 64 selects or 128 enables of
    // the 512 column flops. Every copy is kept, because synthesis would
    // merge a twin that is not.
    reg       column_taken;
    reg       marker_taken;
    reg [1:0] first_copy;
    reg [3:0] second_copy;
    reg [1:0] third_copy;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            column_taken <= 1'b0;
            marker_taken <= 1'b0;
        end else begin
            column_taken <= slot_due;
            if (column_taken)
                marker_taken <= column_marker;
        end
    end

    (* keep *)
    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            shift_first  <= 1'b0;
            shift_second <= 1'b0;
            shift_third  <= 1'b0;
        end else begin
            shift_first  <= column_taken;
            shift_second <= shift_first;
            shift_third  <= shift_second;
        end
    end

    genvar copy;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : first_step
            (* keep *)
            always @(posedge tx_clock or posedge local_reset) begin
                if (local_reset)
                    first_copy[copy] <= 1'b0;
                else
                    first_copy[copy] <= shift_first;
            end
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : second_step
            (* keep *)
            always @(posedge tx_clock or posedge local_reset) begin
                if (local_reset)
                    second_copy[copy] <= 1'b0;
                else
                    second_copy[copy] <= shift_first;
            end
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : third_step
            (* keep *)
            always @(posedge tx_clock or posedge local_reset) begin
                if (local_reset)
                    third_copy[copy] <= 1'b0;
                else
                    third_copy[copy] <= shift_second;
            end
        end
    endgenerate

    // Client inputs

    // Register every input once before it meets any logic, because the
    // transmitters may sit far from here.
    reg [4*128-1:0] landed_data;
    reg [4*5-1:0]   landed_count;
    reg [3:0]       landed_valid;
    reg [3:0]       landed_squelched;
    reg [3:0]       landed_range_valid;
    reg [4*4-1:0]   landed_first_lane;
    reg [4*5-1:0]   landed_lane_count;

    always @(posedge tx_clock) begin
        landed_data  <= column_data;
        landed_count <= column_count;
    end

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            landed_valid       <= 4'd0;
            landed_squelched   <= 4'hf;
            landed_range_valid <= 4'd0;
            landed_first_lane  <= 16'd0;
            landed_lane_count  <= 20'd0;
        end else begin
            landed_valid       <= column_valid;
            landed_squelched   <= squelched;
            landed_range_valid <= range_valid;
            landed_first_lane  <= first_lane;
            landed_lane_count  <= lane_count;
        end
    end

    // Lane owners

    // Three register stages, since the configuration is static and this
    // compare and priority chain does not fit one tx cycle: the ranges, then
    // which clients cover each lane, then the winner and its lane index.
    // A client holds its range whether it is enabled or not, so that its
    // markers go on with the fault bit set. The core keeps the ranges apart.
    reg [4*5-1:0] range_start;
    reg [4*5-1:0] range_end;
    integer       client;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            range_start  <= 20'd0;
            range_end    <= 20'd0;
            range_held   <= 4'd0;
        end else begin
            range_held <= landed_range_valid;
            for (client = 0; client < 4; client = client + 1) begin
                range_start[5*client +: 5] <= {1'b0, landed_first_lane[4*client +: 4]};
                range_end[5*client +: 5]   <= {1'b0, landed_first_lane[4*client +: 4]} +
                                              landed_lane_count[5*client +: 5];
            end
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
                    covered[16*cover_client + cover_lane] <= range_held[cover_client] &&
                                                             cover_lane >= range_start[5*cover_client +: 5] &&
                                                             cover_lane < range_end[5*cover_client +: 5];
                covered_start[4*cover_client +: 4] <= range_start[5*cover_client +: 4];
            end
        end
    end

    reg [15:0]     lane_owned;
    reg [2*16-1:0] lane_owner;
    reg [4*16-1:0] lane_index;

    reg [15:0]     owned_next;
    reg [2*16-1:0] owner_next;
    reg [4*16-1:0] index_next;
    reg [1:0]      holder;
    integer        lane;
    integer        candidate;

    // A lane stays with its owner while the owner's range covers it, and a
    // free lane goes to the lowest client that covers it. Each client's
    // range comes through its own crossing, so a client given a lane can
    // land before the one that gave it up lands the release. It then waits,
    // and the owner's markers go on until the release lands.
    always @(*) begin
        owned_next = 16'd0;
        owner_next = 32'd0;
        candidate  = 0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            holder = lane_owner[2*lane +: 2];
            if (lane_owned[lane] && covered[16*holder + lane]) begin
                owned_next[lane]        = 1'b1;
                owner_next[2*lane +: 2] = holder;
            end else begin
                for (candidate = 3; candidate >= 0; candidate = candidate - 1) begin
                    if (covered[16*candidate + lane]) begin
                        owned_next[lane]        = 1'b1;
                        owner_next[2*lane +: 2] = candidate[1:0];
                    end
                end
            end
            index_next[4*lane +: 4] = lane[3:0] - covered_start[4*owner_next[2*lane +: 2] +: 4];
        end
    end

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

    // Settled ranges

    // A client may send data only while its landed range has stayed the same
    // and it has owned every lane of it for SETTLE_CYCLES. A range moves only
    // with the enable clear, so the columns lost are those of a client being
    // stopped. The range that shapes a column is sampled from its slot request,
    // six cycles before the symbol register, to three cycles before it, and a
    // window of 8 reaches four cycles further back than the request.
    localparam [3:0] SETTLE_CYCLES = 4'd8;

    reg [4*10-1:0] range_before;
    reg [3:0]      range_moved;
    reg [3:0]      range_owned;
    reg [4*4-1:0]  settle;
    reg [3:0]      client_clear;
    reg [15:0]     owned_by;
    reg [3:0]      range_owned_next;
    integer        settle_client;
    integer        owned_lane;

    always @(*) begin
        for (settle_client = 0; settle_client < 4; settle_client = settle_client + 1) begin
            for (owned_lane = 0; owned_lane < 16; owned_lane = owned_lane + 1)
                owned_by[owned_lane] = !covered[16*settle_client + owned_lane] ||
                                       (lane_owned[owned_lane] &&
                                        lane_owner[2*owned_lane +: 2] == settle_client[1:0]);
            range_owned_next[settle_client] = &owned_by;
        end
    end

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            range_before <= 40'd0;
            range_moved  <= 4'd0;
            range_owned  <= 4'd0;
            settle       <= {4{SETTLE_CYCLES}};
            client_clear <= 4'd0;
        end else begin
            range_owned <= range_owned_next;
            for (settle_client = 0; settle_client < 4; settle_client = settle_client + 1) begin
                range_before[10*settle_client +: 10] <= {landed_range_valid[settle_client],
                                                         landed_first_lane[4*settle_client +: 4],
                                                         landed_lane_count[5*settle_client +: 5]};
                range_moved[settle_client] <= {landed_range_valid[settle_client],
                                               landed_first_lane[4*settle_client +: 4],
                                               landed_lane_count[5*settle_client +: 5]} !=
                                              range_before[10*settle_client +: 10];
                if (range_moved[settle_client] || !range_owned[settle_client]) begin
                    settle[4*settle_client +: 4] <= SETTLE_CYCLES;
                    client_clear[settle_client]  <= 1'b0;
                end else if (settle[4*settle_client +: 4] != 4'd0) begin
                    settle[4*settle_client +: 4] <= settle[4*settle_client +: 4] - 4'd1;
                    client_clear[settle_client]  <= settle[4*settle_client +: 4] == 4'd1;
                end
            end
        end
    end

    // Shift onto lanes

    // The first stage selects the client and shifts by up to three bytes,
    // the second shifts by whole words of four and clears a column that is
    // idle or whose client is not clear to send.
    function [127:0] shift_low;
        input [127:0] value;
        input [1:0]   amount;
        reg   [127:0] step;
        begin
            step      = amount[0] ? {value[119:0], 8'd0} : value;
            shift_low = amount[1] ? {step[111:0], 16'd0} : step;
        end
    endfunction

    function [127:0] shift_high;
        input [127:0] value;
        input [1:0]   amount;
        reg   [127:0] step;
        begin
            step       = amount[0] ? {value[95:0], 32'd0} : value;
            shift_high = amount[1] ? {step[63:0], 64'd0} : step;
        end
    endfunction

    // The amounts of both clients of a shifter are taken in one cycle from
    // covered_start, the register that gives the lane indexes, and the
    // second client's waits a cycle for its turn.
    reg [3:0] low_amount;
    reg [3:0] high_amount;
    reg [3:0] low_waiting;
    reg [3:0] high_waiting;

    always @(posedge tx_clock) begin
        if (column_taken) begin
            low_amount   <= covered_start[0*4 +: 4];
            high_amount  <= covered_start[2*4 +: 4];
            low_waiting  <= covered_start[1*4 +: 4];
            high_waiting <= covered_start[3*4 +: 4];
        end else if (shift_first) begin
            low_amount   <= low_waiting;
            high_amount  <= high_waiting;
        end
    end

    wire [127:0] low_column  = {second_copy[1] ? landed_data[1*128+64 +: 64] : landed_data[0*128+64 +: 64],
                                second_copy[0] ? landed_data[1*128    +: 64] : landed_data[0*128    +: 64]};
    wire [127:0] high_column = {second_copy[3] ? landed_data[3*128+64 +: 64] : landed_data[2*128+64 +: 64],
                                second_copy[2] ? landed_data[3*128    +: 64] : landed_data[2*128    +: 64]};

    // First stage

    reg [127:0] low_partial;
    reg [127:0] high_partial;
    reg [1:0]   low_rest;
    reg [1:0]   high_rest;
    reg         low_valid;
    reg         high_valid;

    always @(posedge tx_clock) begin
        low_partial  <= shift_low(low_column, low_amount[1:0]);
        high_partial <= shift_low(high_column, high_amount[1:0]);
        low_rest     <= low_amount[3:2];
        high_rest    <= high_amount[3:2];
        low_valid    <= second_copy[0] ? landed_valid[1] && client_clear[1] :
                                         landed_valid[0] && client_clear[0];
        high_valid   <= second_copy[2] ? landed_valid[3] && client_clear[3] :
                                         landed_valid[2] && client_clear[2];
    end

    // Second stage

    wire [127:0] low_pair  = low_valid  ? shift_high(low_partial, low_rest)   : 128'd0;
    wire [127:0] high_pair = high_valid ? shift_high(high_partial, high_rest) : 128'd0;

    reg [4*128-1:0] shifted;
    reg [3:0]       slot_valid;
    reg [4*5-1:0]   slot_count;
    reg [3:0]       slot_squelched;
    reg             slot_is_marker;

    // The slot flags are taken with the first stage of the second pair and
    // read by shift_done two cycles later, which is the edge at which the
    // next slot takes them at the earliest.
    always @(posedge tx_clock) begin
        if (first_copy[0])
            shifted[0*128 +: 128] <= low_pair;
        if (first_copy[1])
            shifted[2*128 +: 128] <= high_pair;
        if (third_copy[0])
            shifted[1*128 +: 128] <= low_pair;
        if (third_copy[1])
            shifted[3*128 +: 128] <= high_pair;
        if (shift_second) begin
            slot_valid     <= landed_valid;
            slot_count     <= landed_count;
            slot_squelched <= landed_squelched;
            slot_is_marker <= marker_taken;
        end
    end

    // Lanes with data

    // A lane carries its owner's byte when the owner's column is valid, the
    // owner is clear to send, and the lane's index is below the column's byte
    // count. It is decided a cycle ahead from the owners of that cycle, which
    // a clear owner keeps into the next.
    reg [15:0] lane_data;
    reg [15:0] data_next;
    reg [1:0]  data_owner;
    integer    data_lane;

    always @(*) begin
        for (data_lane = 0; data_lane < 16; data_lane = data_lane + 1) begin
            data_owner = lane_owner[2*data_lane +: 2];
            data_next[data_lane] = slot_valid[data_owner] && client_clear[data_owner] &&
                                   {1'b0, lane_index[4*data_lane +: 4]} < slot_count[5*data_owner +: 5];
        end
    end

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset)
            lane_data <= 16'd0;
        else
            lane_data <= data_next;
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
            else if (lane_data[slot_lane])
                symbol_next[9*slot_lane +: 9] = {1'b0, lane_bytes[8*slot_lane +: 8]};
            else
                symbol_next[9*slot_lane +: 9] = IDLE;
        end
    end

    // The symbol register is the lane output stage's. It loads idle while
    // the lanes are asked to idle, so its input path may be reset then.
    always @(posedge tx_clock or posedge output_reset) begin
        if (output_reset)
            lane_symbol <= {16{IDLE}};
        else if (idle_landed)
            lane_symbol <= {16{IDLE}};
        else if (shift_done)
            lane_symbol <= symbol_next;
    end

`ifndef SYNTHESIS
    // Shift starts carried with each slot, to check them against the
    // lane indexes that place it
    reg [4*4-1:0] check_start_taken;
    reg [4*4-1:0] check_start_first;
    reg [4*4-1:0] check_start_done;
    wire [1:0]    check_owner [0:15];
    integer       check_lane;
    integer       check_client;

    genvar check;
    generate
        for (check = 0; check < 16; check = check + 1) begin : check_owners
            assign check_owner[check] = lane_owner[2*check +: 2];
        end
    endgenerate

    always @(posedge tx_clock) begin
        if (column_taken)
            check_start_taken <= covered_start;
        if (shift_first)
            check_start_first <= check_start_taken;
        if (shift_third)
            check_start_done <= check_start_first;

        if (!output_reset && local_reset && lane_symbol != {16{IDLE}})
            $error("lane_scheduler: symbol register not idle while tx is in reset");

        if (!local_reset && shift_done && !idle_landed && !slot_is_marker) begin
            for (check_lane = 0; check_lane < 16; check_lane = check_lane + 1) begin
                if (lane_owned[check_lane] && lane_data[check_lane]) begin
                    if (lane_index[4*check_lane +: 4] != check_lane[3:0] - check_start_done[4*check_owner[check_lane] +: 4])
                        $error("lane_scheduler: lane %0d of client %0d shifted from lane %0d, placed from lane %0d",
                               check_lane, check_owner[check_lane], check_start_done[4*check_owner[check_lane] +: 4],
                               check_lane[3:0] - lane_index[4*check_lane +: 4]);
                    for (check_client = 0; check_client < 4; check_client = check_client + 1)
                        if (check_client[1:0] != check_owner[check_lane] &&
                            shifted[128*check_client + 8*check_lane +: 8] != 8'd0)
                            $error("lane_scheduler: lane %0d of client %0d carries bytes of client %0d",
                                   check_lane, check_owner[check_lane], check_client);
                end
            end
        end
    end
`endif

endmodule
