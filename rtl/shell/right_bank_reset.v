// Reset of tx_r, synchronized beside the right transmit bank
//
// The transmit lane reset asserts it at once and its release passes two
// tx_right_clock flops. Both flops are placed by BEL attributes in the tile
// beside the I/O cell of lane_r_clk (bank 3), so the long route from the
// reset block is the crossing into the first flop, and tx_r's own paths
// start next to the bank.
module right_bank_reset (
    input  wire clock,
    input  wire root_reset,
    output wire local_reset
);

    reg meta;
    reg stable;

    // Fixed places, because a root that the placer may move can sit anywhere
    // along its one route to the bank. In the release 1.1 run it stayed in
    // the reset block at the top.
    (* BEL = "X121/Y80/SLICEA.FF0" *)
    always @(posedge clock or posedge root_reset) begin
        if (root_reset)
            meta <= 1'b1;
        else
            meta <= 1'b0;
    end

    (* BEL = "X121/Y80/SLICEA.FF1" *)
    always @(posedge clock or posedge root_reset) begin
        if (root_reset)
            stable <= 1'b1;
        else
            stable <= meta;
    end

    assign local_reset = stable;

endmodule
