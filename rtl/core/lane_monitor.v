// Clock monitor and reset hold for one lane side
//
// A side is marked stopped as soon as its activity toggle goes quiet. Once
// the toggle has run for RUN_CYCLES without a break, we hold the lane domain
// in reset for HOLD_CYCLES more with the loss timeout ignored, and only then
// let the side run. The lane reset is also held while the side is stopped,
// so its crossing FIFOs are empty before the clock comes back.
module lane_monitor #(
    parameter LOSS_CYCLES = 64,
    parameter RUN_CYCLES  = 500,
    parameter HOLD_CYCLES = 64
) (
    input  wire lane_clock,
    input  wire power_on_reset,

    input  wire core_clock,
    input  wire core_reset,
    output reg  side_stopped,
    output reg  lane_hold_reset
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    localparam COUNT_BITS = $clog2(((RUN_CYCLES > HOLD_CYCLES) ? RUN_CYCLES : HOLD_CYCLES) + 1);
    localparam integer RUN_LAST  = RUN_CYCLES - 1;
    localparam integer HOLD_LAST = HOLD_CYCLES - 1;

    localparam [1:0] STOPPED = 2'd0;
    localparam [1:0] WAITING = 2'd1;
    localparam [1:0] HOLDING = 2'd2;
    localparam [1:0] RUNNING = 2'd3;

    wire activity;
    wire clock_running;

    clock_activity #(.TIMEOUT_CYCLES(LOSS_CYCLES)) monitor (
        .monitored_clock(lane_clock),
        .power_on_reset (power_on_reset),
        .monitor_clock  (core_clock),
        .monitor_reset  (local_reset),
        .activity       (activity),
        .clock_running  (clock_running)
    );

    // The loss timeout is too slow to see a short gap while the clock
    // returns, so that wait also restarts when the toggle misses a few of
    // its edges. A toggle edge comes every 4.4 core cycles.
    reg [4:0] quiet;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset)
            quiet <= 5'd0;
        else if (activity)
            quiet <= 5'd0;
        else if (quiet != 5'd31)
            quiet <= quiet + 1'b1;
    end

    wire gap = (quiet >= 5'd16);

    reg [1:0]            state;
    reg [COUNT_BITS-1:0] count;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            state <= STOPPED;
            count <= {COUNT_BITS{1'b0}};
        end else begin
            case (state)
                STOPPED: begin
                    count <= {COUNT_BITS{1'b0}};
                    if (activity)
                        state <= WAITING;
                end

                WAITING: begin
                    count <= count + 1'b1;
                    if (!clock_running || gap)
                        state <= STOPPED;
                    else if (count == RUN_LAST[COUNT_BITS-1:0]) begin
                        state <= HOLDING;
                        count <= {COUNT_BITS{1'b0}};
                    end
                end

                // loss timeout ignored here
                HOLDING: begin
                    count <= count + 1'b1;
                    if (count == HOLD_LAST[COUNT_BITS-1:0])
                        state <= RUNNING;
                end

                default: begin
                    if (!clock_running)
                        state <= STOPPED;
                end
            endcase
        end
    end

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            side_stopped    <= 1'b1;
            lane_hold_reset <= 1'b1;
        end else begin
            side_stopped    <= (state != RUNNING);
            lane_hold_reset <= (state != RUNNING);
        end
    end

endmodule
