// Domain resets
//
// Every domain reset is asserted asynchronously by any of its causes and
// released on its own clock by domain_reset. The board reset resets every
// domain; a PLL that loses lock resets the domains it clocks; the core holds
// a lane side in reset after its clock returns; and the host can hold any
// domain but the bridge through DOMAIN_RESET. The output stage of the lanes
// has a reset of its own, tx_lane_reset, which the host cannot reach, and
// tx_r follows it through right_bank_reset in the right elastic FIFO. The
// host's tx request is synchronized and asks the lanes for idle before it
// asserts tx_reset.
module reset_plan (
    input  wire       osc_clk,
    input  wire       reset_n,
    input  wire       pll_locked,
    input  wire       tx_edge_ready,
    input  wire [1:0] lane_hold_reset,
    input  wire [5:1] host_domain_reset,

    input  wire       core_clock,
    input  wire [1:0] lane_clock,
    input  wire       tx_clock,
    input  wire       sdram_clock,
    input  wire       bridge_clock,

    output wire       power_on_reset,
    output wire       core_reset,
    output wire [1:0] lane_reset,
    output wire       tx_lane_reset,
    output wire       tx_reset,
    output reg        tx_lane_idle,
    output wire       sdram_reset,
    output wire       bridge_reset
);

    // Power-on reset on the oscillator, which needs no PLL
    domain_reset power_on (
        .clock     (osc_clk),
        .reset_in  (~reset_n),
        .reset_out (power_on_reset)
    );

    domain_reset bridge (
        .clock     (bridge_clock),
        .reset_in  (power_on_reset),
        .reset_out (bridge_reset)
    );

    domain_reset core (
        .clock     (core_clock),
        .reset_in  (power_on_reset | ~pll_locked | host_domain_reset[1]),
        .reset_out (core_reset)
    );

    domain_reset lane_left (
        .clock     (lane_clock[0]),
        .reset_in  (power_on_reset | lane_hold_reset[0] | host_domain_reset[2]),
        .reset_out (lane_reset[0])
    );

    domain_reset lane_right (
        .clock     (lane_clock[1]),
        .reset_in  (power_on_reset | lane_hold_reset[1] | host_domain_reset[3]),
        .reset_out (lane_reset[1])
    );

    // Lane output stage, and tx_r behind it, wait for the edge clock restart.
    domain_reset transmit_lanes (
        .clock     (tx_clock),
        .reset_in  (power_on_reset | ~tx_edge_ready),
        .reset_out (tx_lane_reset)
    );

    // Host tx request
    wire tx_request;

    sync_bit #(.RESET_VALUE(1'b1)) tx_request_sync (
        .clock    (tx_clock),
        .reset    (tx_lane_reset),
        .data_in  (host_domain_reset[4]),
        .data_out (tx_request)
    );

    // The request asserts tx_reset four cycles after the synchronizer, a
    // cycle after the lane scheduler's symbol register has loaded idle, so no
    // flop on that register's input path is cleared asynchronously while the
    // serializers can still take a symbol from it. The idle request stays up
    // from the request until tx_reset releases, however short the request.
    reg [3:0] request_delay;

    always @(posedge tx_clock or posedge tx_lane_reset) begin
        if (tx_lane_reset) begin
            request_delay <= 4'hf;
            tx_lane_idle  <= 1'b1;
        end else begin
            request_delay <= {request_delay[2:0], tx_request};
            tx_lane_idle  <= tx_request | (|request_delay) | tx_reset;
        end
    end

    domain_reset transmit (
        .clock     (tx_clock),
        .reset_in  (tx_lane_reset | request_delay[3]),
        .reset_out (tx_reset)
    );

    domain_reset sdram (
        .clock     (sdram_clock),
        .reset_in  (power_on_reset | ~pll_locked | host_domain_reset[5]),
        .reset_out (sdram_reset)
    );

endmodule
