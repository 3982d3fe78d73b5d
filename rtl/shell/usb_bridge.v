// USB FIFO bridge in synchronous FIFO mode
//
// Reads one 8-byte request, hands it to the register master as a one-cycle
// pulse, and writes back the 8-byte response, with a burst read's words
// behind it, before reading again. A byte moves on a rising edge only when
// our strobe and the bridge's flag are both low, so strobes can stay low
// across pauses of the bridge. usb_oe_n goes low a cycle before usb_rd_n, and
// we drive usb_data only while writing, which starts at least one cycle after
// usb_oe_n has gone high. Every strobe and data pin, and usb_rxf_n, has its
// register in the I/O cell, loaded with the next value of the fabric
// register it copies. We learn of a read a cycle after its edge, so usb_rd_n
// is held low only while the bytes read and the edge still open leave room
// for one more byte of the request. Writes are decided in the flag's own
// cycle, but usb_txe_n only picks the pin values from two sets prepared in
// registers, and the bytes queued ahead of the pins and the burst read words
// behind them follow the outcome a cycle later.
module usb_bridge (
    input  wire        bridge_clock,
    input  wire        bridge_reset,

    input  wire [7:0]  usb_data_in,
    output wire [7:0]  usb_data_out,
    output wire [7:0]  usb_data_release,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,

    output reg         request_valid,
    output reg  [7:0]  request_opcode,
    output reg  [7:0]  request_tag,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,

    input  wire        response_valid,
    input  wire [7:0]  response_status,
    input  wire [31:0] response_data,
    input  wire [23:0] response_words,

    input  wire [31:0] stream_data,
    input  wire        stream_valid,
    output wire        stream_read,
    input  wire        stream_ready,
    output reg         stream_cut
);

    localparam IDLE      = 3'd0;
    localparam TURN_IN   = 3'd1;
    localparam READ      = 3'd2;
    localparam WAIT      = 3'd3;
    localparam WRITE     = 3'd4;
    localparam STREAM    = 3'd5;

    reg [2:0]  state;
    reg [2:0]  byte_index;
    reg [63:0] message;
    reg        read_n;
    reg        write_n;
    reg        enable_n;
    reg        released;

    // usb_txe_n is used in the cycle it arrives, because the byte for the
    // next edge depends on it, and it is the only bridge input without an
    // I/O register. Its delay sets the hold at the pin to zero, as for the
    // data inputs. It only selects between two values prepared from
    // registers for each register it reaches, and the rest of the bridge
    // follows the outcome a cycle later from byte_sent.
    wire txe_delayed;

    DELAYG #(
        .DEL_MODE ("SCLK_ZEROHOLD")
    ) txe_delay (
        .A (usb_txe_n),
        .Z (txe_delayed)
    );

    wire byte_written = !write_n && !txe_delayed;

    // usb_rxf_n and usb_rd_n as they were at the last edge, so byte_read
    // says that a byte moved on it
    wire rxf_seen;
    reg  read_seen_n;

    wire byte_read = !read_seen_n && !rxf_seen;

    // Bytes of the request read, and one more for an edge with usb_rd_n low
    // whose outcome is not yet known
    wire [3:0] read_credit = {1'b0, byte_index} + {3'd0, byte_read} + {3'd0, !read_n};

    // Bytes ahead of the pins, oldest in the low byte. The oldest is the one
    // offered at the last edge, and byte_sent says whether it went, so the
    // bytes still unsent start one further on when it did.
    reg         byte_sent;
    reg  [23:0] ahead;
    reg  [1:0]  ahead_count;

    wire [23:0] unsent       = byte_sent ? {8'h00, ahead[23:8]} : ahead;
    wire [1:0]  unsent_count = ahead_count - {1'b0, byte_sent};

    // Burst read words. A word is fetched from the readback FIFO into
    // prefetch whenever prefetch is empty, and moves on to the byte
    // shifter as its last byte goes ahead.
    reg  [23:0] words_left;
    reg  [31:0] prefetch;
    reg         prefetch_valid;
    reg  [2:0]  word_bytes;
    reg  [31:0] word;
    reg         cut;

    wire        streaming     = words_left != 24'd0 && (state == WRITE || state == STREAM);
    wire        cutting       = cut || !stream_ready;
    wire        prefetch_load = streaming && !prefetch_valid && (stream_valid || cutting);

    assign stream_read = prefetch_load && !cutting;

    // Next byte ahead, from the response or the word
    wire        first        = state == WAIT && response_valid;
    wire        source_valid = state == WRITE || (state == STREAM && word_bytes != 3'd0);
    wire [7:0]  source       = (state == WRITE) ? message[63:56] : word[31:24];
    wire        append       = source_valid && unsent_count != 2'd3;
    wire        word_append  = append && state == STREAM;
    wire        word_load    = prefetch_valid && (word_bytes == 3'd0 || (word_bytes == 3'd1 && word_append));
    wire [2:0]  bytes_next   = word_load ? 3'd4 : word_bytes - {2'd0, word_append};

    // The last byte of a response is on the pins, and once it has gone
    // the bridge is idle.
    wire        drained    = state == STREAM && !streaming && !prefetch_valid && word_bytes == 3'd0;
    wire        final_byte = drained && unsent_count == 2'd1;
    wire        finished   = drained && unsent_count == 2'd0;

    // Pin values for the next edge, with the byte refused or taken. The
    // header's first byte goes to the pins as the response arrives.
    wire [7:0]  data_refused     = first ? response_status : unsent[7:0];
    wire [7:0]  data_taken       = unsent[15:8];
    wire        write_n_refused  = !first && unsent_count == 2'd0;
    wire        write_n_taken    = unsent_count < 2'd2;
    wire        released_refused = released && !first;
    wire        released_taken   = released || final_byte;

    // Each pin value is selected in a LUT4 of its own, with the flag and
    // write_n as the select. Left to synthesis, byte_written is shared and
    // a second LUT follows it, which the budget of the flag does not allow.
    wire [9:0]  values_refused = {released_refused, write_n_refused, data_refused};
    wire [9:0]  values_taken   = {released_taken, write_n_taken, data_taken};
    wire [9:0]  values_next;
    wire [7:0]  data_next     = values_next[7:0];
    wire        write_n_next  = values_next[8];
    wire        released_next = values_next[9];

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : select
            LUT4 #(
                .INIT (16'hFE10)
            ) pick (
                .A (txe_delayed),
                .B (write_n),
                .C (values_taken[i]),
                .D (values_refused[i]),
                .Z (values_next[i])
            );
        end
    endgenerate

    // Next state
    reg [2:0]  state_next;
    reg [2:0]  index_next;
    reg        read_n_next;
    reg        enable_n_next;
    reg [23:0] words_next;
    reg        cut_next;
    reg        stream_cut_next;

    always @(*) begin
        state_next      = state;
        index_next      = byte_index;
        read_n_next     = read_n;
        enable_n_next   = enable_n;
        words_next      = prefetch_load ? words_left - 24'd1 : words_left;
        cut_next        = cut;
        stream_cut_next = 1'b0;

        // The cut is counted once, when it is first seen.
        if (state == WAIT && response_valid) begin
            cut_next = 1'b0;
        end else if ((streaming || state == STREAM) && !stream_ready && !cut) begin
            cut_next        = 1'b1;
            stream_cut_next = 1'b1;
        end

        case (state)
            IDLE: begin
                index_next = 3'd0;
                if (!rxf_seen) begin
                    enable_n_next = 1'b0;
                    state_next    = TURN_IN;
                end
            end

            TURN_IN: begin
                read_n_next = 1'b0;
                state_next  = READ;
            end

            // usb_rd_n is already high when the last byte is seen.
            READ: begin
                read_n_next = read_credit > 4'd7;
                if (byte_read) begin
                    index_next = byte_index + 3'd1;
                    if (byte_index == 3'd7) begin
                        enable_n_next = 1'b1;
                        state_next    = WAIT;
                    end
                end
            end

            // The first three header bytes go ahead at once.
            WAIT: begin
                if (response_valid) begin
                    index_next = 3'd3;
                    words_next = response_words;
                    state_next = WRITE;
                end
            end

            WRITE: begin
                if (append) begin
                    index_next = byte_index + 3'd1;
                    if (byte_index == 3'd7)
                        state_next = STREAM;
                end
            end

            // The cycle after the last byte went counts as idle, so the
            // next request is read as soon as it would have been from IDLE.
            STREAM: begin
                if (finished) begin
                    index_next = 3'd0;
                    state_next = IDLE;
                    if (!rxf_seen) begin
                        enable_n_next = 1'b0;
                        state_next    = TURN_IN;
                    end
                end
            end

            default: state_next = IDLE;
        endcase
    end

    always @(posedge bridge_clock or posedge bridge_reset) begin
        if (bridge_reset) begin
            state          <= IDLE;
            byte_index     <= 3'd0;
            read_n         <= 1'b1;
            read_seen_n    <= 1'b1;
            write_n        <= 1'b1;
            byte_sent      <= 1'b0;
            enable_n       <= 1'b1;
            released       <= 1'b1;
            ahead_count    <= 2'd0;
            words_left     <= 24'd0;
            prefetch_valid <= 1'b0;
            word_bytes     <= 3'd0;
            cut            <= 1'b0;
            stream_cut     <= 1'b0;
        end else begin
            state          <= state_next;
            byte_index     <= index_next;
            read_n         <= read_n_next;
            read_seen_n    <= read_n;
            write_n        <= write_n_next;
            byte_sent      <= byte_written;
            enable_n       <= enable_n_next;
            released       <= released_next;
            ahead_count    <= first ? 2'd3 : unsent_count + {1'b0, append};
            words_left     <= words_next;
            prefetch_valid <= prefetch_load || (prefetch_valid && !word_load);
            word_bytes     <= bytes_next;
            cut            <= cut_next;
            stream_cut     <= stream_cut_next;
        end
    end

    // Request bytes in. The input registers of the data and of usb_rxf_n
    // hand over a byte in the cycle after its edge, together with the flag
    // that says it moved.
    wire [7:0] data_captured;
    wire       read_last = byte_read && byte_index == 3'd7;

    always @(posedge bridge_clock or posedge bridge_reset) begin
        if (bridge_reset)
            request_valid <= 1'b0;
        else
            request_valid <= read_last;
    end

    always @(posedge bridge_clock) begin
        if (read_last)
            {request_opcode, request_tag, request_address, request_data} <= {message[55:0], data_captured};
    end

    // Response bytes out, most significant first
    wire [63:0] header = {response_status, request_tag, request_address, response_data};
    reg  [63:0] message_next;
    reg  [23:0] ahead_next;

    always @(*) begin
        message_next = message;
        if (byte_read)
            message_next = {message[55:0], data_captured};
        else if (first)
            message_next = {header[39:0], 24'd0};
        else if (append && state == WRITE)
            message_next = {message[55:0], 8'h00};
    end

    always @(*) begin
        ahead_next = unsent;
        if (first)
            ahead_next = {header[47:40], header[55:48], header[63:56]};
        else if (append)
            ahead_next[unsent_count * 8 +: 8] = source;
    end

    always @(posedge bridge_clock) begin
        message <= message_next;
        ahead   <= ahead_next;
        if (prefetch_load)
            prefetch <= cutting ? 32'd0 : stream_data;
        if (word_load)
            word <= prefetch;
        else if (word_append)
            word <= {word[23:0], 8'h00};
    end

    // Flag register. It presets to the idle level, so the bridge does not
    // start a read as the reset ends.
    wire rxf_delayed;

    DELAYG #(
        .DEL_MODE ("SCLK_ZEROHOLD")
    ) rxf_delay (
        .A (usb_rxf_n),
        .Z (rxf_delayed)
    );

    IFS1P3BX rxf_cell (
        .D    (rxf_delayed),
        .SP   (1'b1),
        .SCLK (bridge_clock),
        .PD   (bridge_reset),
        .Q    (rxf_seen)
    );

    // Strobe registers
    OFS1P3BX read_cell (
        .D    (read_n_next),
        .SP   (1'b1),
        .SCLK (bridge_clock),
        .PD   (bridge_reset),
        .Q    (usb_rd_n)
    );

    OFS1P3BX write_cell (
        .D    (write_n_next),
        .SP   (1'b1),
        .SCLK (bridge_clock),
        .PD   (bridge_reset),
        .Q    (usb_wr_n)
    );

    OFS1P3BX enable_cell (
        .D    (enable_n_next),
        .SP   (1'b1),
        .SCLK (bridge_clock),
        .PD   (bridge_reset),
        .Q    (usb_oe_n)
    );

    // Data registers. The three registers of a pin share one I/O cell, and
    // with it one clock and one set/reset line.
    generate
        for (i = 0; i < 8; i = i + 1) begin : data_pin
            OFS1P3DX out_cell (
                .D    (data_next[i]),
                .SP   (1'b1),
                .SCLK (bridge_clock),
                .CD   (bridge_reset),
                .Q    (usb_data_out[i])
            );

            OFS1P3BX release_cell (
                .D    (released_next),
                .SP   (1'b1),
                .SCLK (bridge_clock),
                .PD   (bridge_reset),
                .Q    (usb_data_release[i])
            );

            // The data input gets a DELAYG in SCLK_ZEROHOLD mode ahead of its
            // register, to make up for the insertion of usb_clk, because the
            // bridge may change its data about 1 ns after its own clock edge.
            wire delayed;

            DELAYG #(
                .DEL_MODE ("SCLK_ZEROHOLD")
            ) in_delay (
                .A (usb_data_in[i]),
                .Z (delayed)
            );

            IFS1P3DX in_cell (
                .D    (delayed),
                .SP   (1'b1),
                .SCLK (bridge_clock),
                .CD   (bridge_reset),
                .Q    (data_captured[i])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // Refused byte offered again
    reg       refused;
    reg [7:0] refused_data;

    always @(posedge bridge_clock) begin
        if (!bridge_reset && refused && (usb_wr_n || usb_data_out != refused_data))
            $error("usb_bridge: the byte refused at the last edge is not offered again");
        if (!bridge_reset && finished && !released)
            $error("usb_bridge: usb_data still driven after the last byte went");
        refused      <= !bridge_reset && !usb_wr_n && usb_txe_n;
        refused_data <= usb_data_out;
    end
`endif

endmodule
