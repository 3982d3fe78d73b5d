// Domain reset, asserted asynchronously and released on the domain clock
module domain_reset #(
    parameter HOLD_CYCLES = 16
) (
    input  wire clock,
    input  wire reset_in,
    output reg  reset_out
);

    localparam COUNT_BITS = (HOLD_CYCLES > 1) ? $clog2(HOLD_CYCLES) : 1;
    localparam integer LAST_COUNT = HOLD_CYCLES - 1;

    // release synchronizer
    reg release_meta;
    reg release_stable;

    always @(posedge clock or posedge reset_in) begin
        if (reset_in) begin
            release_meta   <= 1'b0;
            release_stable <= 1'b0;
        end else begin
            release_meta   <= 1'b1;
            release_stable <= release_meta;
        end
    end

    // minimum length
    reg [COUNT_BITS-1:0] count;

    always @(posedge clock or posedge reset_in) begin
        if (reset_in) begin
            count     <= {COUNT_BITS{1'b0}};
            reset_out <= 1'b1;
        end else if (release_stable && reset_out) begin
            if (count == LAST_COUNT[COUNT_BITS-1:0])
                reset_out <= 1'b0;
            else
                count <= count + 1'b1;
        end
    end

endmodule
