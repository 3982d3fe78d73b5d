// ECLKSYNCB simulation model
`timescale 1ns / 1ps
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    // The stop request is taken while the clock is low, so no edge is cut.
    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI or negedge STOP) begin
        if (!STOP)
            stopped <= 1'b0;
        else
            stopped <= 1'b1;
    end

    assign ECLKO = ECLKI & ~stopped;

endmodule
