// Simulation check that no flop behind a shut clock gate changes
module clock_gate_check #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             enable,
    input  wire [WIDTH-1:0] state
);

`ifndef SYNTHESIS
    // Sampled at the falling edge, so each comparison spans exactly one
    // rising edge and the enable that the gate latched for it. A reset in
    // the span may clear the flops with the gate shut, so it is skipped.
    reg [WIDTH-1:0] held;
    reg             shut;
    reg             armed;

    /* verilator lint_off SYNCASYNCNET */
    always @(negedge clock) begin
        if (armed && shut && !reset && state !== held)
            $error("clock_gate_check %m: a flop behind a shut gate changed");
        held  <= state;
        shut  <= !enable;
        armed <= !reset;
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
