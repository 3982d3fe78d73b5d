// Member framer and overhead decoder
//
// The framer takes every byte that the member FIFO offers, hunts for the
// frame alignment signal and then follows frames with the fill rule. The
// first FAS found gives the MFAS count, the next frame is written to the
// deskew buffer at once, and in frame is declared when that frame's FAS is
// good. Out of frame follows four errored FAS in a row, two unexpected MFAS
// in a row or a lost lane, and a long hunt asks the lane to realign.
module member_framer #(
    parameter FRAME_COLUMNS = 256,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire                     core_clock,
    input  wire                     core_reset,
    input  wire                     awake,

    input  wire                     member_valid,
    input  wire [7:0]               member_data,
    output wire                     member_read,
    input  wire                     lane_lost,
    output reg                      realign,

    output reg                      write_enable,
    output reg  [EXTENDED_BITS-1:0] write_position,
    output reg  [7:0]               write_data,
    output reg                      in_frame, multiframe,

    output reg  [7:0]               psi,
    output reg                      fas_error,
    output reg                      mfas_error,
    output reg                      oof_event
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    // Clock gate, shut while the unit is held asleep
    wire gated_clock;
    wire clock_enable;

    clock_gate gate (
        .clock       (core_clock),
        .enable      (awake),
        .test_enable (1'b0),
        .gated_clock (gated_clock),
        .clock_enable(clock_enable)
    );

    localparam FRAME_BYTES   = 4 * FRAME_COLUMNS;
    localparam POSITION_BITS = $clog2(FRAME_BYTES);
    localparam HUNT_BITS     = POSITION_BITS + 2;

    localparam integer LAST_BYTE  = FRAME_BYTES - 1;
    localparam integer PSI_BYTE   = 3 * FRAME_COLUMNS + 14;

    // A clean lane reaches in frame within two frames, two fills and the
    // FAS of the lane lock, so we allow a little more before a realign.
    localparam integer HUNT_BYTES = 2 * FRAME_BYTES + 16;

    localparam [POSITION_BITS-1:0] LAST_POSITION = LAST_BYTE[POSITION_BITS-1:0];
    localparam [POSITION_BITS-1:0] FAS_LAST      = 5;
    localparam [POSITION_BITS-1:0] MFAS_POSITION = 6;
    localparam [POSITION_BITS-1:0] PSI_POSITION  = PSI_BYTE[POSITION_BITS-1:0];
    localparam [HUNT_BITS-1:0]     HUNT_LIMIT    = HUNT_BYTES[HUNT_BITS-1:0];

    localparam [1:0] HUNT   = 2'd0;
    localparam [1:0] FIRST  = 2'd1;
    localparam [1:0] SECOND = 2'd2;
    localparam [1:0] SYNC   = 2'd3;

    assign member_read = member_valid;

    wire is_f6 = (member_data == 8'hF6);
    wire is_28 = (member_data == 8'h28);
    wire is_00 = (member_data == 8'h00);

    // FAS search while hunting
    reg [4:0] f6_seen;
    reg [1:0] x28_seen;

    always @(posedge gated_clock) if (clock_enable) begin
        if (member_valid) begin
            f6_seen  <= {f6_seen[3:0], is_f6};
            x28_seen <= {x28_seen[0], is_28};
        end
    end

    wire fas_found = f6_seen[4] & f6_seen[3] & f6_seen[2] & x28_seen[1] & x28_seen[0] & is_28;

    // Frame state
    reg  [POSITION_BITS-1:0] position;
    reg  [1:0]           state;
    reg                  in_gap;
    reg  [1:0]           fill_count;
    reg  [7:0]           frame_mfas;
    reg                  fas_good;
    reg  [2:0]           fas_bad_run;
    reg                  mfas_bad_run;
    reg  [HUNT_BITS-1:0] hunt_count;

    wire framing     = (state != HUNT);
    wire frame_start = member_valid & framing & in_gap & (~is_00 | fill_count == 2'd2);
    wire frame_byte  = member_valid & framing & (~in_gap | frame_start);
    wire [POSITION_BITS-1:0] byte_position = frame_start ? {POSITION_BITS{1'b0}} : position;
    wire fas_byte_ok = (member_data == ((byte_position < 3) ? 8'hF6 : 8'h28));
    wire fas_end     = frame_byte & (byte_position == FAS_LAST);
    wire fas_ok      = (frame_start | fas_good) & fas_byte_ok;
    wire mfas_byte   = frame_byte & (byte_position == MFAS_POSITION);
    wire mfas_ok     = (member_data == frame_mfas);

    wire fas_lost    = (state == SYNC) & fas_end & ~fas_ok & (fas_bad_run == 3'd3);
    wire mfas_lost   = (state == SYNC) & mfas_byte & ~mfas_ok & mfas_bad_run;
    wire drop        = lane_lost | fas_lost | mfas_lost;
    wire hunt_expire = (state != SYNC) & member_valid & (hunt_count == HUNT_LIMIT);

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            state        <= HUNT;
            in_gap       <= 1'b0;
            fill_count   <= 2'd0;
            position     <= {POSITION_BITS{1'b0}};
            fas_good     <= 1'b0;
            fas_bad_run  <= 3'd0;
            mfas_bad_run <= 1'b0;
            frame_mfas   <= 8'd0;
        end else if (clock_enable) begin
            if (drop || hunt_expire) begin
                state  <= HUNT;
                in_gap <= 1'b0;
            end else if (member_valid) begin
                case (state)
                    HUNT: begin
                        if (fas_found) begin
                            state    <= FIRST;
                            position <= MFAS_POSITION;
                        end
                    end

                    default: begin
                        // fill bytes between frames
                        if (in_gap && !frame_start)
                            fill_count <= fill_count + 1'b1;

                        if (frame_byte) begin
                            position <= byte_position + 1'b1;
                            in_gap   <= (byte_position == LAST_POSITION);
                            fill_count <= 2'd0;
                        end

                        if (frame_start) begin
                            frame_mfas <= frame_mfas + 1'b1;
                            if (state == FIRST)
                                state <= SECOND;
                        end

                        // FAS check at its last byte
                        if (frame_byte && byte_position < FAS_LAST)
                            fas_good <= fas_ok;

                        if (fas_end) begin
                            if (state == SECOND)
                                state <= fas_ok ? SYNC : HUNT;
                            if (state == SYNC)
                                fas_bad_run <= fas_ok ? 3'd0 : fas_bad_run + 1'b1;
                            else
                                fas_bad_run <= 3'd0;
                        end

                        // MFAS, loaded from the first frame and checked after
                        if (mfas_byte && state == FIRST)
                            frame_mfas <= member_data;

                        if (mfas_byte && state == SYNC)
                            mfas_bad_run <= ~mfas_ok;
                        else if (mfas_byte)
                            mfas_bad_run <= 1'b0;
                    end
                endcase
            end
        end
    end

    // Hunt timer and realign request
    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            hunt_count <= {HUNT_BITS{1'b0}};
            realign    <= 1'b0;
        end else if (clock_enable) begin
            realign <= hunt_expire;
            if (state == SYNC || lane_lost || hunt_expire)
                hunt_count <= {HUNT_BITS{1'b0}};
            else if (member_valid)
                hunt_count <= hunt_count + 1'b1;
        end
    end

    // Multiframe lock, for trace capture: falls on every unexpected MFAS
    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset)
            multiframe <= 1'b0;
        else if (clock_enable) if (drop)
            multiframe <= 1'b0;
        else if (mfas_byte && state == SYNC)
            multiframe <= mfas_ok;
    end

    // Deskew buffer write
    wire writing = (state == SECOND) | (state == SYNC);

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            write_enable <= 1'b0;
            in_frame     <= 1'b0;
        end else if (clock_enable) begin
            write_enable <= frame_byte & (writing | (frame_start & state == FIRST)) & ~drop;
            if (drop)
                in_frame <= 1'b0;
            else if (fas_end && state == SECOND && fas_ok)
                in_frame <= 1'b1;
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        write_position <= {frame_start ? frame_mfas + 1'b1 : frame_mfas, byte_position};
        write_data     <= member_data;
    end

    // Overhead and counter events
    wire in_sync = (state == SYNC);

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset)
            psi <= 8'h00;
        else if (clock_enable && in_sync && frame_byte && byte_position == PSI_POSITION)
            psi <= member_data;
    end

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            fas_error  <= 1'b0;
            mfas_error <= 1'b0;
            oof_event  <= 1'b0;
        end else if (clock_enable) begin
            fas_error  <= in_sync & fas_end & ~fas_ok;
            mfas_error <= in_sync & mfas_byte & ~mfas_ok;
            oof_event  <= in_sync & drop;
        end
    end

`ifndef SYNTHESIS
    // every flop behind the gate
    wire [$bits({
        f6_seen, x28_seen, state, in_gap, fill_count, position, fas_good, fas_bad_run,
        mfas_bad_run, frame_mfas, hunt_count, realign, multiframe, write_enable,
        in_frame, write_position, write_data, psi, fas_error, mfas_error, oof_event
    })-1:0] gated_state = {
        f6_seen, x28_seen, state, in_gap, fill_count, position, fas_good, fas_bad_run,
        mfas_bad_run, frame_mfas, hunt_count, realign, multiframe, write_enable,
        in_frame, write_position, write_data, psi, fas_error, mfas_error, oof_event
    };

    clock_gate_check #(.WIDTH($bits(gated_state))) gate_check (
        .clock (core_clock),
        .reset (local_reset),
        .enable(awake),
        .state (gated_state)
    );
`endif

endmodule
