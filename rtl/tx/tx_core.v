// Transmit domain: client transmitters, lane scheduler and lane transmitters
module tx_core (
    input  wire            tx_clock,
    input  wire            tx_lane_reset,
    input  wire            tx_reset,
    input  wire            tx_lane_idle,

    input  wire [4*50-1:0] client_status,
    input  wire [3:0]      client_status_valid,

    output wire [3:0]      fifo_read_enable,
    input  wire [4*144-1:0] fifo_read_data,
    input  wire [3:0]      fifo_read_valid,
    input  wire [4*10-1:0] fifo_read_fill,

    input  wire            local_strobe,
    input  wire            local_write,
    input  wire [11:0]     local_address,
    input  wire [31:0]     local_write_data,
    output wire            local_done,
    output wire [31:0]     local_read_data,
    output wire            local_error,

    output wire [16*4-1:0] lane_bits
);

    wire            slot_request;
    wire            slot_marker;
    wire [3:0]      column_valid;
    wire [4*128-1:0] column_data;
    wire [4*5-1:0]  column_count;
    wire [3:0]      client_enable;
    wire [3:0]      range_valid;
    wire [4*4-1:0]  first_lane;
    wire [4*5-1:0]  lane_count;
    wire [3:0]      squelched;
    wire [4*32-1:0] underflows;
    wire [4*32-1:0] columns;
    wire [4*25-1:0] increment;
    wire [4*10-1:0] fill;

    // Clients

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : client
            client_transmitter transmitter (
                .tx_clock        (tx_clock),
                .tx_reset        (tx_reset),
                .status_valid    (client_status_valid[g]),
                .status_data     (client_status[50*g +: 50]),
                .fifo_read_enable(fifo_read_enable[g]),
                .fifo_read_data  (fifo_read_data[144*g +: 144]),
                .fifo_read_valid (fifo_read_valid[g]),
                .fifo_read_fill  (fifo_read_fill[10*g +: 10]),
                .slot_request    (slot_request),
                .slot_marker     (slot_marker),
                .column_valid    (column_valid[g]),
                .column_data     (column_data[128*g +: 128]),
                .column_count    (column_count[5*g +: 5]),
                .client_enable   (client_enable[g]),
                .range_valid     (range_valid[g]),
                .first_lane      (first_lane[4*g +: 4]),
                .lane_count      (lane_count[5*g +: 5]),
                .squelched       (squelched[g]),
                .underflows      (underflows[32*g +: 32]),
                .columns         (columns[32*g +: 32]),
                .increment       (increment[25*g +: 25]),
                .fill            (fill[10*g +: 10])
            );
        end
    endgenerate

    // Lanes

    wire            symbol_load;
    wire [1:0]      symbol_offset;
    wire [16*9-1:0] lane_symbol;

    lane_scheduler scheduler (
        .tx_clock     (tx_clock),
        .tx_lane_reset(tx_lane_reset),
        .tx_reset     (tx_reset),
        .lane_idle    (tx_lane_idle),
        .slot_request (slot_request),
        .slot_marker  (slot_marker),
        .status_valid (client_status_valid),
        .column_valid (column_valid),
        .column_data  (column_data),
        .column_count (column_count),
        .range_valid  (range_valid),
        .first_lane   (first_lane),
        .lane_count   (lane_count),
        .squelched    (squelched),
        .symbol_load  (symbol_load),
        .symbol_offset(symbol_offset),
        .lane_symbol  (lane_symbol)
    );

    genvar l;
    generate
        for (l = 0; l < 16; l = l + 1) begin : lane
            lane_transmitter transmitter (
                .tx_clock     (tx_clock),
                .tx_lane_reset(tx_lane_reset),
                .symbol_load  (symbol_load),
                .symbol_offset(symbol_offset),
                .symbol       (lane_symbol[9*l +: 9]),
                .lane_bits    (lane_bits[4*l +: 4])
            );
        end
    endgenerate

    // Registers

    tx_registers registers (
        .tx_clock        (tx_clock),
        .tx_reset        (tx_reset),
        .local_strobe    (local_strobe),
        .local_write     (local_write),
        .local_address   (local_address),
        .local_write_data(local_write_data),
        .local_done      (local_done),
        .local_read_data (local_read_data),
        .local_error     (local_error),
        .squelched       (squelched),
        .fill            (fill),
        .underflows      (underflows),
        .columns         (columns),
        .increment       (increment)
    );

endmodule
