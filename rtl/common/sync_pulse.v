// Toggle-based pulse synchronizer, for pulses at least three destination cycles apart
module sync_pulse (
    input  wire source_clock,
    input  wire source_reset,
    input  wire source_pulse,
    input  wire destination_clock,
    input  wire destination_reset,
    output reg  destination_pulse
);

    // A source reset returns the toggle to zero, which may deliver one
    // extra pulse.
    reg source_toggle;

    always @(posedge source_clock or posedge source_reset) begin
        if (source_reset)
            source_toggle <= 1'b0;
        else if (source_pulse)
            source_toggle <= ~source_toggle;
    end

    // The capture flops keep following the toggle through a destination
    // reset, so that reset alone never invents a pulse.
    reg toggle_meta;
    reg toggle_stable;
    reg toggle_seen;

    always @(posedge destination_clock) begin
        toggle_meta   <= source_toggle;
        toggle_stable <= toggle_meta;
        toggle_seen   <= toggle_stable;
    end

    always @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset)
            destination_pulse <= 1'b0;
        else
            destination_pulse <= toggle_stable ^ toggle_seen;
    end

endmodule
