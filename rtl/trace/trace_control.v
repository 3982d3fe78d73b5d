// Trace capture registers, capture state and trigger events
//
// The host's arm, stop and trigger commands and the trigger events move the
// capture through idle, arming, armed, triggered, stopping and stopped. At
// an arm the selection, trigger and post-trigger count are copied and the
// epoch toggles, and run rises 8 cycles later, so the lane sides see a
// settled selection. Event levels come in through two flops, and their edges
// count from the first arming cycle, when the status already shows armed.
module trace_control #(
    parameter TRACE_ROW_BITS = 12,
    // derived, never set
    parameter RING_BITS = 9 + TRACE_ROW_BITS
) (
    input  wire                   sdram_clock,
    input  wire                   sdram_reset,

    input  wire                   local_strobe,
    input  wire                   local_write,
    input  wire [11:0]            local_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]            local_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                    local_done,
    output reg  [31:0]            local_read_data,
    output reg                    local_error,

    // event levels from the core and lane domains
    input  wire [15:0]            member_in_frame,
    input  wire [15:0]            member_multiframe,
    input  wire [15:0]            lane_locked,
    input  wire [1:0]             side_stopped,

    // to the packers, held while run is high
    output reg                    capture_run,
    output reg                    capture_epoch,
    output reg  [3:0]             capture_enable,
    output reg  [15:0]            capture_member,

    // to and from the writer
    output reg                    capture_clear,
    output wire                   capture_running,
    output reg                    capture_trigger,
    output reg  [23:0]            capture_post,
    input  wire [3:0]             channel_finished,
    input  wire [3:0]             channel_wrapped,
    input  wire [4*RING_BITS-1:0] write_position,
    input  wire [4*RING_BITS-1:0] trigger_position,
    input  wire                   overrun,
    input  wire                   writer_empty,

    // SDRAM controller status
    input  wire                   controller_ready,
    input  wire [31:0]            write_bursts,
    input  wire [31:0]            read_bursts,
    input  wire [31:0]            refreshes
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] ARMING    = 3'd1;
    localparam [2:0] ARMED     = 3'd2;
    localparam [2:0] TRIGGERED = 3'd3;
    localparam [2:0] STOPPING  = 3'd4;
    localparam [2:0] STOPPED   = 3'd5;

    localparam [2:0] EVENT_FRAME      = 3'd1;
    localparam [2:0] EVENT_MULTIFRAME = 3'd2;
    localparam [2:0] EVENT_LANE       = 3'd3;
    localparam [2:0] EVENT_CLOCK      = 3'd4;

    localparam [31:0] RING_WORDS = 32'd1 << RING_BITS;

    // Registers
    reg [3:0]  select_enable;
    reg [15:0] select_member;
    reg [2:0]  trigger_event;
    reg [3:0]  trigger_source;
    reg [23:0] post_words;
    reg [31:0] overrun_count;
    reg [31:0] cycles;
    reg        overrun_seen;
    reg        triggered;

    reg [2:0]  state;
    reg [2:0]  arming_count;
    reg [2:0]  capture_event;
    reg [3:0]  capture_source;

    wire write_strobe = local_strobe & local_write;
    wire command      = write_strobe & (local_address == 12'h000);
    wire arm          = command & local_write_data[0];
    wire stop         = command & local_write_data[1];
    wire host_trigger = command & local_write_data[2];

    // Events
    wire [15:0] in_frame_now;
    wire [15:0] multiframe_now;
    wire [15:0] locked_now;
    wire [1:0]  stopped_now;
    reg  [15:0] in_frame_before;
    reg  [15:0] multiframe_before;
    reg  [15:0] locked_before;
    reg  [1:0]  stopped_before;

    sync_bit #(.WIDTH(50)) event_sync (
        .clock    (sdram_clock),
        .reset    (sdram_reset),
        .data_in  ({member_in_frame, member_multiframe, lane_locked, side_stopped}),
        .data_out ({in_frame_now, multiframe_now, locked_now, stopped_now})
    );

    always @(posedge sdram_clock) begin
        in_frame_before   <= in_frame_now;
        multiframe_before <= multiframe_now;
        locked_before     <= locked_now;
        stopped_before    <= stopped_now;
    end

    reg event_seen;
    reg event_hit;

    always @(*) begin
        case (capture_event)
            EVENT_FRAME:      event_seen = in_frame_before[capture_source] & ~in_frame_now[capture_source];
            EVENT_MULTIFRAME: event_seen = multiframe_before[capture_source] & ~multiframe_now[capture_source];
            EVENT_LANE:       event_seen = locked_before[capture_source] & ~locked_now[capture_source];
            EVENT_CLOCK:      event_seen = ~stopped_before[capture_source[0]] & stopped_now[capture_source[0]];
            default:          event_seen = 1'b0;
        endcase
    end

    // The event is registered before it reaches the state, since the source
    // select is wide and sits with the synchronizers. The events are
    // asynchronous, so the cycle costs nothing. Nothing is kept from before
    // an arm, because the select changes with it.
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            event_hit <= 1'b0;
        else
            event_hit <= event_seen && state != IDLE && state != STOPPED;
    end

    // Capture state
    wire all_finished = (channel_finished | ~capture_enable) == 4'hf;
    wire fire         = (event_hit | host_trigger) & ~stop;

    assign capture_running = (state == ARMED) | (state == TRIGGERED);

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            state           <= IDLE;
            arming_count    <= 3'd0;
            capture_run     <= 1'b0;
            capture_epoch   <= 1'b0;
            capture_clear   <= 1'b0;
            capture_trigger <= 1'b0;
            triggered       <= 1'b0;
            overrun_seen    <= 1'b0;
        end else begin
            capture_clear   <= 1'b0;
            capture_trigger <= 1'b0;

            case (state)
                IDLE, STOPPED: begin
                    if (arm && controller_ready) begin
                        state         <= ARMING;
                        arming_count  <= 3'd7;
                        capture_epoch <= ~capture_epoch;
                        capture_clear <= 1'b1;
                        triggered     <= 1'b0;
                        overrun_seen  <= 1'b0;
                    end
                end

                // A trigger while arming goes to the writer at once, which
                // then records position 0. A stop ends the capture before run rises.
                ARMING: begin
                    arming_count <= arming_count - 3'd1;
                    if (fire && !triggered) begin
                        capture_trigger <= 1'b1;
                        triggered       <= 1'b1;
                    end
                    if (stop)
                        state <= STOPPING;
                    else if (arming_count == 3'd0) begin
                        state       <= (fire || triggered) ? TRIGGERED : ARMED;
                        capture_run <= 1'b1;
                    end
                end

                ARMED: begin
                    if (stop) begin
                        state       <= STOPPING;
                        capture_run <= 1'b0;
                    end else if (fire) begin
                        state           <= TRIGGERED;
                        capture_trigger <= 1'b1;
                        triggered       <= 1'b1;
                    end
                end

                TRIGGERED: begin
                    if (stop || all_finished) begin
                        state       <= STOPPING;
                        capture_run <= 1'b0;
                    end
                end

                STOPPING: begin
                    if (writer_empty)
                        state <= STOPPED;
                end

                default: state <= IDLE;
            endcase

            if (overrun)
                overrun_seen <= 1'b1;
        end
    end

    // Settings are taken at the arm.
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            capture_enable <= 4'd0;
            capture_member <= 16'd0;
            capture_event  <= 3'd0;
            capture_source <= 4'd0;
            capture_post   <= 24'd0;
        end else if ((state == IDLE || state == STOPPED) && arm && controller_ready) begin
            capture_enable <= select_enable;
            capture_member <= select_member;
            capture_event  <= trigger_event;
            capture_source <= trigger_source;
            capture_post   <= post_words;
        end
    end

    // Register writes and counters
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            select_enable  <= 4'd0;
            select_member  <= 16'd0;
            trigger_event  <= 3'd0;
            trigger_source <= 4'd0;
            post_words     <= 24'd0;
            overrun_count  <= 32'd0;
            cycles         <= 32'd0;
        end else begin
            if (write_strobe && local_address == 12'h002) begin
                select_enable <= {local_write_data[31], local_write_data[23], local_write_data[15], local_write_data[7]};
                select_member <= {local_write_data[27:24], local_write_data[19:16], local_write_data[11:8],
                                  local_write_data[3:0]};
            end
            if (write_strobe && local_address == 12'h003) begin
                trigger_event  <= local_write_data[2:0];
                trigger_source <= local_write_data[11:8];
            end
            if (write_strobe && local_address == 12'h004)
                post_words <= local_write_data[23:0];
            if (overrun)
                overrun_count <= overrun_count + 32'd1;
            cycles <= cycles + 32'd1;
        end
    end

    // Register reads
    //
    // The controller's counters are registered here first because they come
    // from across the domain's logic.
    reg [31:0] write_bursts_seen;
    reg [31:0] read_bursts_seen;
    reg [31:0] refreshes_seen;

    always @(posedge sdram_clock) begin
        write_bursts_seen <= write_bursts;
        read_bursts_seen  <= read_bursts;
        refreshes_seen    <= refreshes;
    end

    reg [31:0] read_value;
    reg        read_hit;
    wire [1:0] channel = local_address[1:0];

    always @(*) begin
        read_hit   = 1'b1;
        read_value = 32'd0;
        casez (local_address)
            12'h000: read_value = 32'd0;
            12'h001: read_value = {15'd0, controller_ready, 4'd0, channel_finished, channel_wrapped,
                                   overrun_seen, state == STOPPED, triggered,
                                   state != IDLE && state != STOPPED};
            12'h002: read_value = {select_enable[3], 3'd0, select_member[15:12],
                                   select_enable[2], 3'd0, select_member[11:8],
                                   select_enable[1], 3'd0, select_member[7:4],
                                   select_enable[0], 3'd0, select_member[3:0]};
            12'h003: read_value = {20'd0, trigger_source, 5'd0, trigger_event};
            12'h004: read_value = {8'd0, post_words};
            12'h005: read_value = RING_WORDS;
            12'h006: read_value = overrun_count;
            12'b0000_0000_10??: read_value = {{(32 - RING_BITS){1'b0}}, write_position[RING_BITS*channel +: RING_BITS]};
            12'b0000_0000_11??: read_value = {{(32 - RING_BITS){1'b0}}, trigger_position[RING_BITS*channel +: RING_BITS]};
            12'h010: read_value = write_bursts_seen;
            12'h011: read_value = read_bursts_seen;
            12'h012: read_value = refreshes_seen;
            12'h013: read_value = cycles;
            default: read_hit   = 1'b0;
        endcase
    end

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            local_done <= 1'b0;
        else
            local_done <= local_strobe;
    end

    always @(posedge sdram_clock) begin
        if (local_strobe) begin
            local_read_data <= local_write ? 32'd0 : read_value;
            local_error     <= ~read_hit;
        end
    end

endmodule
