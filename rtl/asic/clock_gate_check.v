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
    // rising edge and the enable that the gate latched for it. A reset that
    // is asserted in the span may clear flops with the gate shut, so that
    // span is skipped. A reset that is held throughout is not, since a unit
    // that sleeps in reset must hold still as well.
    reg [WIDTH-1:0] held;
    reg             shut;
    reg             reset_before;

    /* verilator lint_off SYNCASYNCNET */
    always @(negedge clock) begin
        if (shut && !(reset && !reset_before) && state !== held)
            $error("clock_gate_check %m: a flop behind a shut gate changed");
        held         <= state;
        shut         <= !enable;
        reset_before <= reset;
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
