// USB FIFO bridge in synchronous FIFO mode
//
// Reads one 8-byte request, hands it to the register master as a one-cycle
// pulse, and writes back the 8-byte response before reading again. A byte
// moves on a rising edge only when our strobe and the bridge's flag are both
// low, so strobes can stay low across pauses of the bridge. usb_oe_n goes
// low a cycle before usb_rd_n, and we drive usb_data only while writing,
// which starts at least one cycle after usb_oe_n has gone high.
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
    input  wire [31:0] response_data
);

    localparam IDLE      = 3'd0;
    localparam TURN_IN   = 3'd1;
    localparam READ      = 3'd2;
    localparam WAIT      = 3'd3;
    localparam WRITE     = 3'd4;

    reg [2:0]  state;
    reg [2:0]  byte_index;
    reg [63:0] message;

    wire byte_read    = state == READ && !usb_rd_n && !usb_rxf_n;
    wire byte_written = state == WRITE && !usb_wr_n && !usb_txe_n;

    always @(posedge bridge_clock or posedge bridge_reset) begin
        if (bridge_reset) begin
            state          <= IDLE;
            byte_index     <= 3'd0;
            usb_rd_n       <= 1'b1;
            usb_wr_n       <= 1'b1;
            usb_oe_n       <= 1'b1;
            usb_data_drive <= 1'b0;
            request_valid  <= 1'b0;
        end else begin
            request_valid <= 1'b0;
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
                        state          <= WRITE;
                    end
                end

                WRITE: begin
                    if (byte_written) begin
                        byte_index <= byte_index + 3'd1;
                        if (byte_index == 3'd7) begin
                            usb_wr_n       <= 1'b1;
                            usb_data_drive <= 1'b0;
                            state          <= IDLE;
                        end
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

    always @(*) usb_data_out = message[63:56];

    always @(posedge bridge_clock) begin
        if (byte_read && byte_index == 3'd7)
            {request_opcode, request_tag, request_address, request_data} <= {message[55:0], usb_data_in};
    end

endmodule
