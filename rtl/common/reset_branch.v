// Local copy of a domain reset for one unit
module reset_branch (
    input  wire clock,
    input  wire root_reset,
    output wire local_reset
);

    // Kept so that synthesis never merges the branches of one domain back
    // into the single device-wide net that they replace.
    reg held;

    (* keep *)
    always @(posedge clock or posedge root_reset) begin
        if (root_reset)
            held <= 1'b1;
        else
            held <= 1'b0;
    end

    assign local_reset = held;

endmodule
