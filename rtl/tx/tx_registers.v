// Transmit registers on the tx local bus
module tx_registers (
    input  wire          tx_clock,
    input  wire          tx_reset,

    input  wire          local_strobe,
    input  wire          local_write,
    input  wire [11:0]   local_address,
    input  wire [31:0]   local_write_data,
    output reg           local_done,
    output reg  [31:0]   local_read_data,
    output reg           local_error,

    input  wire [3:0]    squelched,
    input  wire [4*10-1:0] fill,
    input  wire [4*32-1:0] underflows,
    input  wire [4*32-1:0] columns,
    input  wire [4*25-1:0] increment
);

    wire local_reset;

    reset_branch branch (
        .clock      (tx_clock),
        .root_reset (tx_reset),
        .local_reset(local_reset)
    );

    // registers are read-only, so write data is ignored
    wire [31:0] unused_write_data = local_write_data;

    wire [1:0] client = local_address[3:2];

    // Register the transmitters' status before the read select, because
    // they may sit far from here.
    reg [3:0]      landed_squelched;
    reg [4*10-1:0] landed_fill;
    reg [4*32-1:0] landed_underflows;
    reg [4*32-1:0] landed_columns;
    reg [4*25-1:0] landed_increment;

    always @(posedge tx_clock) begin
        landed_squelched  <= squelched;
        landed_fill       <= fill;
        landed_underflows <= underflows;
        landed_columns    <= columns;
        landed_increment  <= increment;
    end

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            local_done      <= 1'b0;
            local_error     <= 1'b0;
            local_read_data <= 32'd0;
        end else begin
            local_done      <= local_strobe;
            local_error     <= local_strobe & (local_address[11:4] != 8'd0);
            local_read_data <= 32'd0;
            if (local_strobe && !local_write && local_address[11:4] == 8'd0) begin
                case (local_address[1:0])
                    2'd0: local_read_data <= {6'd0, landed_fill[10*client +: 10], 15'd0, landed_squelched[client]};
                    2'd1: local_read_data <= landed_underflows[32*client +: 32];
                    2'd2: local_read_data <= landed_columns[32*client +: 32];
                    default: local_read_data <= {7'd0, landed_increment[25*client +: 25]};
                endcase
            end
        end
    end

endmodule
