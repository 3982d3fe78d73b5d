// Activity divider on a monitored clock and its loss timeout in the monitor
//
// The divider toggles every 2^DIVIDE_LOG2 monitored cycles and only the
// power-on reset clears it, so it keeps running while the monitored domain
// is held in reset. The monitor declares the clock lost when it sees no
// toggle edge for TIMEOUT_CYCLES of its own cycles.
module clock_activity #(
    parameter DIVIDE_LOG2    = 3,
    parameter TIMEOUT_CYCLES = 256
) (
    input  wire monitored_clock,
    input  wire power_on_reset,

    input  wire monitor_clock,
    input  wire monitor_reset,
    output reg  activity,
    output reg  clock_running
);

    localparam TIMEOUT_BITS = $clog2(TIMEOUT_CYCLES + 1);

    // Divider on the monitored clock. Its reset is released without a
    // synchronizer, because the clock may be absent then and a late first
    // toggle does no harm.
    reg [DIVIDE_LOG2-1:0] divider;
    reg                   toggle;

    always @(posedge monitored_clock or posedge power_on_reset) begin
        if (power_on_reset) begin
            divider <= {DIVIDE_LOG2{1'b0}};
            toggle  <= 1'b0;
        end else begin
            divider <= divider + 1'b1;
            if (&divider)
                toggle <= ~toggle;
        end
    end

    // Edge detect in the monitor
    wire toggle_at_monitor;
    reg  toggle_seen;

    sync_bit toggle_sync (
        .clock(monitor_clock), .reset(monitor_reset),
        .data_in(toggle), .data_out(toggle_at_monitor)
    );

    always @(posedge monitor_clock or posedge monitor_reset) begin
        if (monitor_reset) begin
            toggle_seen <= 1'b0;
            activity    <= 1'b0;
        end else begin
            toggle_seen <= toggle_at_monitor;
            activity    <= toggle_at_monitor ^ toggle_seen;
        end
    end

    // Loss timeout
    reg [TIMEOUT_BITS-1:0] idle_count;

    always @(posedge monitor_clock or posedge monitor_reset) begin
        if (monitor_reset) begin
            idle_count    <= {TIMEOUT_BITS{1'b0}};
            clock_running <= 1'b0;
        end else if (activity) begin
            idle_count    <= {TIMEOUT_BITS{1'b0}};
            clock_running <= 1'b1;
        end else if (idle_count == TIMEOUT_CYCLES[TIMEOUT_BITS-1:0]) begin
            clock_running <= 1'b0;
        end else begin
            idle_count <= idle_count + 1'b1;
        end
    end

endmodule
