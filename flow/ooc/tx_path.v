// Transmit path wrapper for out-of-context timing only
//
// tx_path is the four client FIFOs, tx_core and the right lane elastic FIFO,
// with their domain resets built as in reset_plan and tx_r's in the elastic
// FIFO. The FIFOs' write side
// takes its entries from ports, so only the read side and tx are exercised.
module tx_path (
    input  wire              core_clock,
    input  wire              core_reset_cause,
    input  wire [3:0]        entry_valid,
    input  wire [4*144-1:0]  entry_data,
    output wire [3:0]        entry_ready,
    output wire [4*10-1:0]   entry_fill,

    input  wire              tx_clock,
    input  wire              tx_lane_reset_cause,
    input  wire              tx_reset_cause,
    input  wire              tx_lane_idle,
    input  wire [4*50-1:0]   client_status,
    input  wire [3:0]        client_status_valid,

    input  wire              local_strobe,
    input  wire              local_write,
    input  wire [11:0]       local_address,
    input  wire [31:0]       local_write_data,
    output wire              local_done,
    output wire [31:0]       local_read_data,
    output wire              local_error,

    output wire [31:0]       left_lane_bits,

    input  wire              tx_right_clock,
    output wire [31:0]       right_lane_bits
);

    wire core_reset;
    wire tx_lane_reset;
    wire tx_reset;

    domain_reset core (
        .clock    (core_clock),
        .reset_in (core_reset_cause),
        .reset_out(core_reset)
    );

    domain_reset transmit_lanes (
        .clock    (tx_clock),
        .reset_in (tx_lane_reset_cause),
        .reset_out(tx_lane_reset)
    );

    domain_reset transmit (
        .clock    (tx_clock),
        .reset_in (tx_lane_reset | tx_reset_cause),
        .reset_out(tx_reset)
    );

    // Client FIFOs

    wire [3:0]       read_enable;
    wire [4*144-1:0] read_data;
    wire [3:0]       read_valid;
    wire [4*10-1:0]  read_fill;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            client_fifo fifo (
                .write_clock (core_clock),
                .write_reset (core_reset),
                .write_enable(entry_valid[g]),
                .write_data  (entry_data[144*g +: 144]),
                .write_ready (entry_ready[g]),
                .write_fill  (entry_fill[10*g +: 10]),
                .read_clock  (tx_clock),
                .read_reset  (tx_reset),
                .read_enable (read_enable[g]),
                .read_data   (read_data[144*g +: 144]),
                .read_valid  (read_valid[g]),
                .read_fill   (read_fill[10*g +: 10])
            );
        end
    endgenerate

    // Transmit

    wire [63:0] lane_bits;

    tx_core transmit_core (
        .tx_clock           (tx_clock),
        .tx_lane_reset      (tx_lane_reset),
        .tx_reset           (tx_reset),
        .tx_lane_idle       (tx_lane_idle),
        .client_status      (client_status),
        .client_status_valid(client_status_valid),
        .fifo_read_enable   (read_enable),
        .fifo_read_data     (read_data),
        .fifo_read_valid    (read_valid),
        .fifo_read_fill     (read_fill),
        .local_strobe       (local_strobe),
        .local_write        (local_write),
        .local_address      (local_address),
        .local_write_data   (local_write_data),
        .local_done         (local_done),
        .local_read_data    (local_read_data),
        .local_error        (local_error),
        .lane_bits          (lane_bits)
    );

    assign left_lane_bits = lane_bits[31:0];

    right_lane_elastic right_elastic (
        .tx_clock      (tx_clock),
        .tx_lane_reset (tx_lane_reset),
        .tx_bits       (lane_bits[63:32]),
        .tx_right_clock(tx_right_clock),
        .tx_right_bits (right_lane_bits)
    );

endmodule
