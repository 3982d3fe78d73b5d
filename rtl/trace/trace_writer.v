// Burst buffer and ring writer of trace capture
//
// Words from the two capture FIFOs are registered and enter a burst buffer
// with four slots of 8 words per channel. Full slots queue in the order they
// filled, and a fetch stage reads them through a prefetch, an output and a
// head register into the controller's write data, offering a slot's command
// once its first word is fetched, so bursts follow each other without a gap. Each
// channel counts the words that entered (for the trigger position) and the
// bursts the controller accepted (its write position).
module trace_writer #(
    parameter TRACE_ROW_BITS = 12,
    // derived, never set
    parameter RING_BITS = 9 + TRACE_ROW_BITS
) (
    input  wire                   sdram_clock,
    input  wire                   sdram_reset,

    // capture FIFOs, side 0 and 1
    input  wire [71:0]            fifo_data,
    input  wire [1:0]             fifo_valid,
    output wire [1:0]             fifo_read,

    // from trace_control
    input  wire                   capture_clear,
    input  wire                   capture_running,
    input  wire                   capture_epoch,
    input  wire [3:0]             capture_enable,
    input  wire                   capture_trigger,
    input  wire [23:0]            capture_post,

    output reg  [3:0]             channel_finished,
    output reg  [3:0]             channel_wrapped,
    output wire [4*RING_BITS-1:0] write_position,
    output wire [4*RING_BITS-1:0] trigger_position,
    output reg                    overrun,
    output wire                   empty,

    // controller write port
    output reg                    command_valid,
    input  wire                   command_ready,
    output wire [22:0]            command_address,
    input  wire                   write_data_next,
    output wire [31:0]            write_data
);

    localparam BURST_BITS = RING_BITS - 3;

    integer c;
    integer channel_index;

    // Channel state
    reg [1:0]            fill_slot [0:3];
    reg [2:0]            fill_index [0:3];
    reg [2:0]            full_slots [0:3];
    reg [RING_BITS-1:0]  entered [0:3];
    reg [BURST_BITS-1:0] written [0:3];
    reg [RING_BITS-1:0]  trigger_at [0:3];
    reg [23:0]           post_left [0:3];
    reg [3:0]            triggered;

    // Word on its way into the buffer
    reg [3:0]  arrive_select;
    reg [1:0]  arrive_channel;
    reg [31:0] arrive_word;

    // Words that may move, per channel, registered. The room test leaves out
    // the registered word, the word taken in the cycle before and the word
    // taken now, so a channel has room only while it has 3 words free. A
    // channel that has just finished passes a cycle late, and its word is
    // then dropped as before.
    reg [3:0] pass;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            pass <= 4'hf;
        end else begin
            for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1)
                pass[channel_index] <= ~capture_enable[channel_index] | channel_finished[channel_index] | (full_slots[channel_index] <= 3'd2)
                           | ((full_slots[channel_index] == 3'd3) & (fill_index[channel_index] <= 3'd5));
        end
    end

    // Two-entry buffer per side in front of the choice, so the FIFOs' read
    // enables come from flops only
    wire [1:0]  far_valid;
    wire [69:0] near_entry;

    assign fifo_read = fifo_valid & ~far_valid;

    // Choice of side. The sides take turns when both have a word to move.
    reg         turn;
    wire [1:0]  move;
    wire [1:0]  keep;
    wire        take_side  = (move == 2'b11) ? turn : move[1];
    wire        take       = |move;
    wire [1:0]  taken_from = {take_side, ~take_side} & move;
    wire [34:0] taken      = take_side ? near_entry[69:35] : near_entry[34:0];

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : side
            reg        near_full;
            reg        far_full;
            reg [35:0] near;
            reg [35:0] far;

            wire [35:0] incoming = fifo_data[36*s +: 36];
            wire [1:0]  channel  = near[33:32];
            wire        now      = capture_running & (near[35] == capture_epoch);

            assign far_valid[s]           = far_full;
            assign near_entry[35*s +: 35] = near[34:0];
            assign keep[s]                = now & capture_enable[channel] & ~channel_finished[channel];
            assign move[s]                = near_full & (~now | pass[channel]);

            always @(posedge sdram_clock or posedge sdram_reset) begin
                if (sdram_reset) begin
                    near_full <= 1'b0;
                    far_full  <= 1'b0;
                end else if (taken_from[s]) begin
                    near_full <= far_full | fifo_read[s];
                    far_full  <= far_full & fifo_read[s];
                end else begin
                    near_full <= near_full | fifo_read[s];
                    far_full  <= far_full | (near_full & fifo_read[s]);
                end
            end

            always @(posedge sdram_clock) begin
                if (fifo_read[s])
                    far <= incoming;
                if (taken_from[s] | ~near_full)
                    near <= far_full ? far : incoming;
            end
        end
    endgenerate

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            turn          <= 1'b0;
            overrun       <= 1'b0;
            arrive_select <= 4'd0;
        end else begin
            if (move == 2'b11)
                turn <= ~turn;
            overrun       <= take & keep[take_side] & taken[34];
            arrive_select <= {4{take & keep[take_side]}} & (4'b0001 << taken[33:32]);
        end
    end

    always @(posedge sdram_clock) begin
        arrive_channel <= taken[33:32];
        arrive_word    <= taken[31:0];
    end

    // A channel that finished with the word before drops this one.
    wire [3:0] enter         = {4{capture_running}} & arrive_select & ~channel_finished;
    wire       store         = |enter;
    wire [1:0] store_channel = arrive_channel;

    // Queue of full slots, which can hold every slot
    reg  [3:0] queue [0:15];
    reg  [4:0] queue_in;
    reg  [4:0] queue_out;
    wire       slot_full   = store & (fill_index[store_channel] == 3'd7);

    // Fetch stage
    reg        prefetch_valid;
    reg        output_valid;
    reg [31:0] output_data;
    reg        head_valid;
    reg [31:0] head_data;
    reg [2:0]  fetch_index;

    wire       pop          = write_data_next;
    wire       head_load    = output_valid & (~head_valid | pop);
    wire       output_load  = prefetch_valid & (~output_valid | head_load);
    wire       queue_filled = queue_in != queue_out;
    wire       fetch        = queue_filled & (~prefetch_valid | output_load);
    wire [3:0] fetch_slot   = queue[queue_out[3:0]];
    wire       slot_done    = fetch & (fetch_index == 3'd7);

    always @(posedge sdram_clock) begin
        if (slot_full)
            queue[queue_in[3:0]] <= {store_channel, fill_slot[store_channel]};
    end

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            queue_in       <= 5'd0;
            queue_out      <= 5'd0;
            fetch_index    <= 3'd0;
            prefetch_valid <= 1'b0;
            output_valid   <= 1'b0;
            head_valid     <= 1'b0;
        end else begin
            if (slot_full)
                queue_in <= queue_in + 5'd1;
            if (slot_done)
                queue_out <= queue_out + 5'd1;
            if (fetch)
                fetch_index <= fetch_index + 3'd1;
            prefetch_valid <= fetch | (prefetch_valid & ~output_load);
            output_valid   <= output_load | (output_valid & ~head_load);
            head_valid     <= head_load | (head_valid & ~pop);
        end
    end

    // Burst buffer
    // The buffer's top four bits are never written or read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] buffer_read;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_512x36 buffer (
        .write_clock   (sdram_clock),
        .write_enable  (store),
        .write_address ({2'd0, store_channel, fill_slot[store_channel], fill_index[store_channel]}),
        .write_data    ({4'd0, arrive_word}),
        .read_clock    (sdram_clock),
        .read_enable   (fetch),
        .read_address  ({2'd0, fetch_slot, fetch_index}),
        .read_data     (buffer_read)
    );

    // The output register feeds nothing but the head register, so it can sit
    // beside the block RAM, whose read port takes half the cycle.
    always @(posedge sdram_clock) begin
        if (output_load)
            output_data <= buffer_read[31:0];
        if (head_load)
            head_data <= output_data;
    end

    assign write_data = head_data;

    // Write command, offered once the slot's first word is fetched
    reg  [1:0] command_channel;
    wire       accepted = command_valid & command_ready;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            command_valid <= 1'b0;
        else if (fetch && fetch_index == 3'd0)
            command_valid <= 1'b1;
        else if (accepted)
            command_valid <= 1'b0;
    end

    // The address reaches the SDRAM's pins even with no command, so it is reset.
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            command_channel <= 2'd0;
        else if (fetch && fetch_index == 3'd0)
            command_channel <= fetch_slot[3:2];
    end

    wire [BURST_BITS-1:0] burst = written[command_channel];

    generate
        if (RING_BITS < 21) begin : short_ring
            assign command_address = {command_channel, {(21 - RING_BITS){1'b0}}, burst, 3'b000};
        end else begin : full_ring
            assign command_address = {command_channel, burst, 3'b000};
        end
    endgenerate

    assign empty = ~queue_filled & ~prefetch_valid & ~output_valid & ~head_valid & ~command_valid;

    // Positions, trigger and post-trigger count. The words still to take
    // after the trigger count down, and flags for a count of 0, 1 and 2 move
    // along with it, so the finish test never compares the count itself.
    reg         post_zero;
    reg         post_one;
    reg         post_two;
    reg         post_three;
    reg  [3:0]  left_zero;
    reg  [3:0]  left_one;
    reg  [3:0]  left_two;
    wire [11:0] index_next;
    wire [3:0]  post_done;

    always @(posedge sdram_clock) begin
        post_zero  <= capture_post == 24'd0;
        post_one   <= capture_post == 24'd1;
        post_two   <= capture_post == 24'd2;
        post_three <= capture_post == 24'd3;
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : channel
            wire zero = capture_trigger ? post_zero : left_zero[k];
            wire one  = capture_trigger ? post_one : left_one[k];

            assign index_next[3*k +: 3] = capture_running ? fill_index[k] + {2'd0, enter[k]} : 3'd0;
            assign post_done[k]         = zero | (one & enter[k]);
        end
    endgenerate

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            triggered        <= 4'd0;
            left_zero        <= 4'hf;
            left_one         <= 4'd0;
            left_two         <= 4'd0;
            channel_finished <= 4'd0;
            channel_wrapped  <= 4'd0;
            for (c = 0; c < 4; c = c + 1) begin
                fill_slot[c]  <= 2'd0;
                fill_index[c] <= 3'd0;
                full_slots[c] <= 3'd0;
                entered[c]    <= {RING_BITS{1'b0}};
                written[c]    <= {BURST_BITS{1'b0}};
                trigger_at[c] <= {RING_BITS{1'b0}};
                post_left[c]  <= 24'd0;
            end
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                fill_index[c] <= index_next[3*c +: 3];
                if (!capture_running)
                    fill_slot[c] <= 2'd0;
                else if (enter[c] && fill_index[c] == 3'd7)
                    fill_slot[c] <= fill_slot[c] + 2'd1;

                full_slots[c] <= full_slots[c] + {2'd0, enter[c] && fill_index[c] == 3'd7}
                                               - {2'd0, slot_done && fetch_slot[3:2] == c[1:0]};

                if (enter[c])
                    entered[c] <= entered[c] + 1'b1;

                if (accepted && command_channel == c[1:0]) begin
                    written[c] <= written[c] + 1'b1;
                    if (&written[c])
                        channel_wrapped[c] <= 1'b1;
                end

                if (capture_trigger) begin
                    trigger_at[c] <= entered[c];
                    triggered[c]  <= 1'b1;
                    if (!post_zero && enter[c]) begin
                        post_left[c] <= capture_post - 24'd1;
                        left_zero[c] <= post_one;
                        left_one[c]  <= post_two;
                        left_two[c]  <= post_three;
                    end else begin
                        post_left[c] <= capture_post;
                        left_zero[c] <= post_zero;
                        left_one[c]  <= post_one;
                        left_two[c]  <= post_two;
                    end
                end else if (triggered[c] && enter[c] && !left_zero[c]) begin
                    post_left[c] <= post_left[c] - 24'd1;
                    left_zero[c] <= left_one[c];
                    left_one[c]  <= left_two[c];
                    left_two[c]  <= post_left[c] == 24'd3;
                end

                // A channel finishes at the first burst boundary after its post-trigger words.
                if (capture_running && (capture_trigger || triggered[c]) && post_done[c]
                    && index_next[3*c +: 3] == 3'd0)
                    channel_finished[c] <= 1'b1;

                if (capture_clear) begin
                    entered[c]          <= {RING_BITS{1'b0}};
                    written[c]          <= {BURST_BITS{1'b0}};
                    trigger_at[c]       <= {RING_BITS{1'b0}};
                    post_left[c]        <= 24'd0;
                    left_zero[c]        <= 1'b1;
                    left_one[c]         <= 1'b0;
                    left_two[c]         <= 1'b0;
                    triggered[c]        <= 1'b0;
                    channel_finished[c] <= 1'b0;
                    channel_wrapped[c]  <= 1'b0;
                end
            end
        end
    end

    generate
        genvar p;
        for (p = 0; p < 4; p = p + 1) begin : position
            assign write_position[RING_BITS*p +: RING_BITS]   = {written[p], 3'b000};
            assign trigger_position[RING_BITS*p +: RING_BITS] = trigger_at[p];
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge sdram_clock) begin
        if (!sdram_reset && pop && !head_valid)
            $error("trace_writer: write data asked for with no word fetched");
        if (!sdram_reset && fetch && fetch_index == 3'd0 && command_valid && !accepted)
            $error("trace_writer: a burst's first word fetched while the previous command waits");
    end
`endif

endmodule
