// Four-phase request and acknowledge crossing for a multi-bit value
module bundle_crossing #(
    parameter WIDTH = 32
) (
    input  wire             source_clock,
    input  wire             source_reset,
    input  wire             source_valid,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_ready,

    input  wire             destination_clock,
    input  wire             destination_reset,
    output reg              destination_valid,
    output reg  [WIDTH-1:0] destination_data
);

    reg             request;
    reg             acknowledge;
    reg [WIDTH-1:0] held_data;
    wire            acknowledge_at_source;
    wire            request_at_destination;

    // Source side

    sync_bit acknowledge_sync (
        .clock(source_clock), .reset(source_reset),
        .data_in(acknowledge), .data_out(acknowledge_at_source)
    );

    assign source_ready = ~request & ~acknowledge_at_source;

    always @(posedge source_clock or posedge source_reset) begin
        if (source_reset)
            request <= 1'b0;
        else if (source_valid && source_ready)
            request <= 1'b1;
        else if (acknowledge_at_source)
            request <= 1'b0;
    end

    always @(posedge source_clock) begin
        if (source_valid && source_ready)
            held_data <= source_data;
    end

    // Destination side. A reset of either side alone can deliver the last
    // offered value once more, but never leaves the handshake stuck.

    sync_bit request_sync (
        .clock(destination_clock), .reset(destination_reset),
        .data_in(request), .data_out(request_at_destination)
    );

    always @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset) begin
            acknowledge       <= 1'b0;
            destination_valid <= 1'b0;
        end else begin
            acknowledge       <= request_at_destination;
            destination_valid <= request_at_destination & ~acknowledge;
        end
    end

    always @(posedge destination_clock) begin
        if (request_at_destination && !acknowledge)
            destination_data <= held_data;
    end

endmodule
