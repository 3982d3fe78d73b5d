// USB FIFO bridge in synchronous FIFO mode
//
// Reads one 8-byte request, hands it to the register master as a one-cycle
// pulse, and writes back the 8-byte response, with a burst read's words
// behind it, before reading again. A byte moves on a rising edge only when
// our strobe and the bridge's flag are both low, so strobes can stay low
// across pauses of the bridge. usb_oe_n goes low a cycle before usb_rd_n, and
// we drive usb_data only while writing, which starts at least one cycle after
// usb_oe_n has gone high.
module usb_bridge (
    input  wire        bridge_clock,
    input  wire        bridge_reset,

    input  wire [7:0]  usb_data_in,
    output reg  [7:0]  usb_data_out,
    output reg         usb_data_drive,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output reg         usb_rd_n,
    output reg         usb_wr_n,
    output reg         usb_oe_n,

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

    wire byte_read    = state == READ && !usb_rd_n && !usb_rxf_n;
    wire byte_written = (state == WRITE || state == STREAM) && !usb_wr_n && !usb_txe_n;

    // Burst read words. The next word is loaded as the last byte of the
    // one before goes out, so the bytes follow without a gap.
    reg  [23:0] words_left;
    reg  [2:0]  word_bytes;
    reg  [31:0] word;
    reg         cut;

    wire        streaming  = words_left != 24'd0 && (state == WRITE || state == STREAM);
    wire        word_spent = word_bytes == 3'd0 || (word_bytes == 3'd1 && state == STREAM && byte_written);
    wire        cutting    = cut || !stream_ready;
    wire        word_load  = streaming && word_spent && (stream_valid || cutting);
    wire [2:0]  bytes_next = word_load ? 3'd4 : word_bytes - {2'd0, state == STREAM && byte_written};
    wire        more       = bytes_next != 3'd0;

    assign stream_read = word_load && !cutting;

    always @(posedge bridge_clock or posedge bridge_reset) begin
        if (bridge_reset) begin
            state          <= IDLE;
            byte_index     <= 3'd0;
            usb_rd_n       <= 1'b1;
            usb_wr_n       <= 1'b1;
            usb_oe_n       <= 1'b1;
            usb_data_drive <= 1'b0;
            request_valid  <= 1'b0;
            words_left     <= 24'd0;
            word_bytes     <= 3'd0;
            cut            <= 1'b0;
            stream_cut     <= 1'b0;
        end else begin
            request_valid <= 1'b0;
            stream_cut    <= 1'b0;
            word_bytes    <= bytes_next;
            if (word_load)
                words_left <= words_left - 24'd1;

            // The cut is counted once, when it is first seen.
            if (state == WAIT && response_valid) begin
                cut <= 1'b0;
            end else if ((streaming || state == STREAM) && !stream_ready && !cut) begin
                cut        <= 1'b1;
                stream_cut <= 1'b1;
            end
            case (state)
                IDLE: begin
                    byte_index <= 3'd0;
                    if (!usb_rxf_n) begin
                        usb_oe_n <= 1'b0;
                        state    <= TURN_IN;
                    end
                end

                TURN_IN: begin
                    usb_rd_n <= 1'b0;
                    state    <= READ;
                end

                READ: begin
                    if (byte_read) begin
                        byte_index <= byte_index + 3'd1;
                        if (byte_index == 3'd7) begin
                            usb_rd_n      <= 1'b1;
                            usb_oe_n      <= 1'b1;
                            request_valid <= 1'b1;
                            state         <= WAIT;
                        end
                    end
                end

                WAIT: begin
                    if (response_valid) begin
                        usb_data_drive <= 1'b1;
                        usb_wr_n       <= 1'b0;
                        words_left     <= response_words;
                        state          <= WRITE;
                    end
                end

                WRITE: begin
                    if (byte_written) begin
                        byte_index <= byte_index + 3'd1;
                        if (byte_index == 3'd7) begin
                            if (words_left != 24'd0 || word_bytes != 3'd0) begin
                                usb_wr_n <= !more;
                                state    <= STREAM;
                            end else begin
                                usb_wr_n       <= 1'b1;
                                usb_data_drive <= 1'b0;
                                state          <= IDLE;
                            end
                        end
                    end
                end

                // usb_wr_n is low only while a byte is ready.
                STREAM: begin
                    if (!more && words_left == 24'd0) begin
                        usb_wr_n       <= 1'b1;
                        usb_data_drive <= 1'b0;
                        state          <= IDLE;
                    end else begin
                        usb_wr_n <= !more;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Request bytes in, response bytes out, most significant first
    always @(posedge bridge_clock) begin
        if (byte_read)
            message <= {message[55:0], usb_data_in};
        else if (state == WAIT && response_valid)
            message <= {response_status, request_tag, request_address, response_data};
        else if (byte_written)
            message <= {message[55:0], 8'h00};
    end

    always @(posedge bridge_clock) begin
        if (word_load)
            word <= cutting ? 32'd0 : stream_data;
        else if (state == STREAM && byte_written)
            word <= {word[23:0], 8'h00};
    end

    always @(*) usb_data_out = (state == STREAM) ? word[31:24] : message[63:56];

    always @(posedge bridge_clock) begin
        if (byte_read && byte_index == 3'd7)
            {request_opcode, request_tag, request_address, request_data} <= {message[55:0], usb_data_in};
    end

endmodule
