// Two-flop synchronizer for a level
module sync_bit #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clock,
    input  wire             reset,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta   <= data_in;
            stable <= meta;
        end
    end

    assign data_out = stable;

endmodule
