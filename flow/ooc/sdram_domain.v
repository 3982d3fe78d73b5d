// Sdram domain wrapper for out-of-context timing only
//
// sdram_domain is trace capture and the SDRAM controller, with the register
// crossings of the sdram bus and of the burst read command and the domain
// resets built as in reset_plan. sdram_io stays out because nextpnr cannot
// pack its I/O cell registers out of context, so the controller's pin
// registers end at ports here.
module sdram_domain #(
    parameter TRACE_ROW_BITS = 12
) (
    input  wire [1:0]   lane_clock,
    input  wire [1:0]   lane_reset_cause,
    input  wire [127:0] member_byte,
    input  wire [15:0]  member_byte_valid,
    input  wire [15:0]  lane_locked,
    input  wire [15:0]  member_in_frame,
    input  wire [15:0]  member_multiframe,
    input  wire [1:0]   side_stopped,

    input  wire         sdram_clock,
    input  wire         sdram_reset_cause,

    input  wire         bridge_clock,
    input  wire         bridge_reset_cause,
    input  wire [1:0]   request_toggle,
    input  wire [7:0]   request_number,
    input  wire         request_write,
    input  wire [11:0]  request_address,
    input  wire [63:0]  request_write_data,
    output wire [1:0]   acknowledge_toggle,
    output wire [7:0]   acknowledge_number,
    output wire [31:0]  acknowledge_read_data,
    output wire         acknowledge_error,
    input  wire         stream_read,
    output wire [31:0]  stream_data,
    output wire         stream_valid,

    output wire [3:0]   io_command,
    output wire [1:0]   io_bank,
    output wire [11:0]  io_address,
    output wire [3:0]   io_mask,
    output wire [31:0]  io_write_data,
    output wire         io_write_enable,
    input  wire [31:0]  io_read_data
);

    wire [1:0] lane_reset;
    wire       sdram_reset;
    wire       bridge_reset;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : lane
            domain_reset lane_side (
                .clock    (lane_clock[side]),
                .reset_in (lane_reset_cause[side]),
                .reset_out(lane_reset[side])
            );
        end
    endgenerate

    domain_reset sdram (
        .clock    (sdram_clock),
        .reset_in (sdram_reset_cause),
        .reset_out(sdram_reset)
    );

    domain_reset bridge (
        .clock    (bridge_clock),
        .reset_in (bridge_reset_cause),
        .reset_out(bridge_reset)
    );

    // Register bus and burst read command
    wire        local_strobe;
    wire        local_write;
    wire [11:0] local_address;
    wire [31:0] local_write_data;
    wire        local_done;
    wire [31:0] local_read_data;
    wire        local_error;
    wire        readback_strobe;
    wire [31:0] readback_command;
    wire        readback_done;

    /* verilator lint_off PINCONNECTEMPTY */
    register_crossing bus_crossing (
        .bridge_clock          (bridge_clock),
        .request_toggle        (request_toggle[0]),
        .request_number        (request_number[3:0]),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_write_data    (request_write_data[31:0]),
        .acknowledge_toggle    (acknowledge_toggle[0]),
        .acknowledge_number    (acknowledge_number[3:0]),
        .acknowledge_read_data (acknowledge_read_data),
        .acknowledge_error     (acknowledge_error),
        .local_clock           (sdram_clock),
        .local_reset           (sdram_reset),
        .local_strobe          (local_strobe),
        .local_write           (local_write),
        .local_address         (local_address),
        .local_write_data      (local_write_data),
        .local_done            (local_done),
        .local_read_data       (local_read_data),
        .local_error           (local_error)
    );

    register_crossing readback_crossing (
        .bridge_clock          (bridge_clock),
        .request_toggle        (request_toggle[1]),
        .request_number        (request_number[7:4]),
        .request_write         (1'b1),
        .request_address       (12'h000),
        .request_write_data    (request_write_data[63:32]),
        .acknowledge_toggle    (acknowledge_toggle[1]),
        .acknowledge_number    (acknowledge_number[7:4]),
        .acknowledge_read_data (),
        .acknowledge_error     (),
        .local_clock           (sdram_clock),
        .local_reset           (sdram_reset),
        .local_strobe          (readback_strobe),
        .local_write           (),
        .local_address         (),
        .local_write_data      (readback_command),
        .local_done            (readback_done),
        .local_read_data       (32'd0),
        .local_error           (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Trace capture
    wire        command_valid;
    wire        command_ready;
    wire        command_write;
    wire [22:0] command_address;
    wire        write_data_next;
    wire [31:0] write_data;
    wire        read_data_valid;
    wire [31:0] read_data;
    wire        controller_ready;
    wire [31:0] write_bursts;
    wire [31:0] read_bursts;
    wire [31:0] refreshes;

    trace_capture #(
        .TRACE_ROW_BITS (TRACE_ROW_BITS)
    ) trace (
        .lane_clock        (lane_clock),
        .lane_reset        (lane_reset),
        .member_byte       (member_byte),
        .member_byte_valid (member_byte_valid),
        .lane_locked       (lane_locked),
        .member_in_frame   (member_in_frame),
        .member_multiframe (member_multiframe),
        .side_stopped      (side_stopped),
        .sdram_clock       (sdram_clock),
        .sdram_reset       (sdram_reset),
        .local_strobe      (local_strobe),
        .local_write       (local_write),
        .local_address     (local_address),
        .local_write_data  (local_write_data),
        .local_done        (local_done),
        .local_read_data   (local_read_data),
        .local_error       (local_error),
        .readback_strobe   (readback_strobe),
        .readback_command  (readback_command),
        .readback_done     (readback_done),
        .bridge_clock      (bridge_clock),
        .bridge_reset      (bridge_reset),
        .stream_read       (stream_read),
        .stream_data       (stream_data),
        .stream_valid      (stream_valid),
        .command_valid     (command_valid),
        .command_ready     (command_ready),
        .command_write     (command_write),
        .command_address   (command_address),
        .write_data_next   (write_data_next),
        .write_data        (write_data),
        .read_data_valid   (read_data_valid),
        .read_data         (read_data),
        .controller_ready  (controller_ready),
        .write_bursts      (write_bursts),
        .read_bursts       (read_bursts),
        .refreshes         (refreshes)
    );

    // SDRAM controller
    /* verilator lint_off PINCONNECTEMPTY */
    sdram_controller controller (
        .sdram_clock     (sdram_clock),
        .sdram_reset     (sdram_reset),
        .command_valid   (command_valid),
        .command_ready   (command_ready),
        .command_write   (command_write),
        .command_address (command_address),
        .write_data_next (write_data_next),
        .write_data      (write_data),
        .read_data_valid (read_data_valid),
        .read_data       (read_data),
        .ready           (controller_ready),
        .refresh_pulse   (),
        .write_bursts    (write_bursts),
        .read_bursts     (read_bursts),
        .refreshes       (refreshes),
        .io_command      (io_command),
        .io_bank         (io_bank),
        .io_address      (io_address),
        .io_mask         (io_mask),
        .io_write_data   (io_write_data),
        .io_write_enable (io_write_enable),
        .io_read_data    (io_read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
