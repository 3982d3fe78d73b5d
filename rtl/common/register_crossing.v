// Register access from the bridge domain onto a local bus in another domain
//
// The bridge toggles request_toggle with the access fields held steady until
// acknowledge_toggle follows it. The local side strobes the bus, waits for
// local_done and returns the transfer number it took, so the bridge can
// discard an acknowledge that arrives after it gave up. During a local reset
// both toggles follow the request, so an access made then is dropped.
module register_crossing (
    // bridge domain
    input  wire        bridge_clock,
    input  wire        request_toggle,
    input  wire [3:0]  request_number,
    input  wire        request_write,
    input  wire [11:0] request_address,
    input  wire [31:0] request_write_data,
    output wire        acknowledge_toggle,
    output wire [3:0]  acknowledge_number,
    output wire [31:0] acknowledge_read_data,
    output wire        acknowledge_error,

    // local domain
    input  wire        local_clock,
    input  wire        local_reset,
    output reg         local_strobe,
    output reg         local_write,
    output reg  [11:0] local_address,
    output reg  [31:0] local_write_data,
    input  wire        local_done,
    input  wire [31:0] local_read_data,
    input  wire        local_error
);

    // Request capture

    reg request_meta;
    reg request_stable;
    reg request_taken;

    always @(posedge local_clock) begin
        request_meta   <= request_toggle;
        request_stable <= request_meta;
    end

    reg       busy;
    reg       held;
    reg [3:0] number;
    wire      start = ~held & ~busy & (request_stable != request_taken);

    always @(posedge local_clock or posedge local_reset) begin
        if (local_reset)
            held <= 1'b1;
        else
            held <= 1'b0;
    end

    always @(posedge local_clock or posedge local_reset) begin
        if (local_reset) begin
            local_strobe <= 1'b0;
            busy         <= 1'b0;
        end else begin
            local_strobe <= 1'b0;
            if (start) begin
                local_strobe <= 1'b1;
                busy         <= 1'b1;
            end else if (busy && local_done) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge local_clock) begin
        if (held || start)
            request_taken <= request_stable;
    end

    always @(posedge local_clock) begin
        if (start) begin
            local_write      <= request_write;
            local_address    <= request_address;
            local_write_data <= request_write_data;
            number           <= request_number;
        end
    end

    // Acknowledge

    reg        acknowledge;
    reg [3:0]  answer_number;
    reg [31:0] answer_data;
    reg        answer_error;

    always @(posedge local_clock) begin
        if (held)
            acknowledge <= request_stable;
        else if (busy && local_done)
            acknowledge <= request_taken;
    end

    always @(posedge local_clock) begin
        if (busy && local_done) begin
            answer_number <= number;
            answer_data   <= local_read_data;
            answer_error  <= local_error;
        end
    end

    reg acknowledge_meta;
    reg acknowledge_stable;

    always @(posedge bridge_clock) begin
        acknowledge_meta   <= acknowledge;
        acknowledge_stable <= acknowledge_meta;
    end

    assign acknowledge_toggle    = acknowledge_stable;
    assign acknowledge_number    = answer_number;
    assign acknowledge_read_data = answer_data;
    assign acknowledge_error     = answer_error;

endmodule
