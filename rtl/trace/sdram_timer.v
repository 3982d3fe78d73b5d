// Countdown for one SDRAM timing figure, done once CYCLES have passed since start
module sdram_timer #(
    parameter WIDTH = 5
) (
    input  wire             sdram_clock,
    input  wire             sdram_reset,
    input  wire             start,
    input  wire [WIDTH-1:0] cycles,
    output reg              done
);

    reg [WIDTH-1:0] count;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            count <= {WIDTH{1'b0}};
            done  <= 1'b1;
        end else if (start) begin
            count <= cycles - 1'b1;
            done  <= cycles == {{(WIDTH-1){1'b0}}, 1'b1};
        end else if (!done) begin
            count <= count - 1'b1;
            done  <= count == {{(WIDTH-1){1'b0}}, 1'b1};
        end
    end

endmodule
