// Trace capture: packers, capture FIFOs, writer, registers and burst reads
//
// Write and read bursts share the controller's command port through one
// register. A write burst goes first, and a command once offered stays
// offered until it is taken.
module trace_capture #(
    parameter TRACE_ROW_BITS = 12
) (
    input  wire [1:0]   lane_clock,
    input  wire [1:0]   lane_reset,
    input  wire [127:0] member_byte,
    input  wire [15:0]  member_byte_valid,
    input  wire [15:0]  lane_locked,

    input  wire [15:0]  member_in_frame,
    input  wire [15:0]  member_multiframe,
    input  wire [1:0]   side_stopped,

    input  wire         sdram_clock,
    input  wire         sdram_reset,

    input  wire         local_strobe,
    input  wire         local_write,
    input  wire [11:0]  local_address,
    input  wire [31:0]  local_write_data,
    output wire         local_done,
    output wire [31:0]  local_read_data,
    output wire         local_error,

    input  wire         readback_strobe,
    input  wire [31:0]  readback_command,
    output wire         readback_done,

    input  wire         bridge_clock,
    input  wire         bridge_reset,
    input  wire         stream_read,
    output wire [31:0]  stream_data,
    output wire         stream_valid,

    // SDRAM controller
    output wire         command_valid,
    input  wire         command_ready,
    output wire         command_write,
    output wire [22:0]  command_address,
    input  wire         write_data_next,
    output wire [31:0]  write_data,
    input  wire         read_data_valid,
    input  wire [31:0]  read_data,
    input  wire         controller_ready,
    input  wire [31:0]  write_bursts,
    input  wire [31:0]  read_bursts,
    input  wire [31:0]  refreshes
);

    localparam RING_BITS = 9 + TRACE_ROW_BITS;

    wire                   capture_run;
    wire                   capture_epoch;
    wire [3:0]             capture_enable;
    wire [15:0]            capture_member;
    wire                   capture_clear;
    wire                   capture_running;
    wire                   capture_trigger;
    wire [23:0]            capture_post;
    wire [3:0]             channel_finished;
    wire [3:0]             channel_wrapped;
    wire [4*RING_BITS-1:0] write_position;
    wire [4*RING_BITS-1:0] trigger_position;
    wire                   overrun;
    wire                   writer_empty;

    // Lane sides
    wire [71:0] fifo_data;
    wire [1:0]  fifo_valid;
    wire [1:0]  fifo_read;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : lane_side
            wire        packed_write;
            wire [35:0] packed_data;
            wire        packed_ready;

            trace_packer #(.SIDE(side)) packer (
                .lane_clock        (lane_clock[side]),
                .lane_reset        (lane_reset[side]),
                .member_byte       (member_byte[64*side +: 64]),
                .member_byte_valid (member_byte_valid[8*side +: 8]),
                .capture_run       (capture_run),
                .capture_epoch     (capture_epoch),
                .capture_enable    (capture_enable),
                .capture_member    (capture_member),
                .fifo_write        (packed_write),
                .fifo_data         (packed_data),
                .fifo_ready        (packed_ready)
            );

            /* verilator lint_off PINCONNECTEMPTY */
            async_fifo #(
                .WIDTH           (36),
                .DEPTH_LOG2      (9),
                .MEMORY          ("sram"),
                .OUTPUT_REGISTER (1)
            ) fifo (
                .write_clock  (lane_clock[side]),
                .write_reset  (lane_reset[side]),
                .write_enable (packed_write),
                .write_data   (packed_data),
                .write_ready  (packed_ready),
                .write_fill   (),
                .read_clock   (sdram_clock),
                .read_reset   (sdram_reset),
                .read_enable  (fifo_read[side]),
                .read_data    (fifo_data[36*side +: 36]),
                .read_valid   (fifo_valid[side]),
                .read_fill    ()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // Sdram side
    trace_control #(.TRACE_ROW_BITS(TRACE_ROW_BITS)) control (
        .sdram_clock       (sdram_clock),
        .sdram_reset       (sdram_reset),
        .local_strobe      (local_strobe),
        .local_write       (local_write),
        .local_address     (local_address),
        .local_write_data  (local_write_data),
        .local_done        (local_done),
        .local_read_data   (local_read_data),
        .local_error       (local_error),
        .member_in_frame   (member_in_frame),
        .member_multiframe (member_multiframe),
        .lane_locked       (lane_locked),
        .side_stopped      (side_stopped),
        .capture_run       (capture_run),
        .capture_epoch     (capture_epoch),
        .capture_enable    (capture_enable),
        .capture_member    (capture_member),
        .capture_clear     (capture_clear),
        .capture_running   (capture_running),
        .capture_trigger   (capture_trigger),
        .capture_post      (capture_post),
        .channel_finished  (channel_finished),
        .channel_wrapped   (channel_wrapped),
        .write_position    (write_position),
        .trigger_position  (trigger_position),
        .overrun           (overrun),
        .writer_empty      (writer_empty),
        .controller_ready  (controller_ready),
        .write_bursts      (write_bursts),
        .read_bursts       (read_bursts),
        .refreshes         (refreshes)
    );

    wire        writer_valid;
    wire        writer_ready;
    wire [22:0] writer_address;

    trace_writer #(.TRACE_ROW_BITS(TRACE_ROW_BITS)) writer (
        .sdram_clock      (sdram_clock),
        .sdram_reset      (sdram_reset),
        .fifo_data        (fifo_data),
        .fifo_valid       (fifo_valid),
        .fifo_read        (fifo_read),
        .capture_clear    (capture_clear),
        .capture_running  (capture_running),
        .capture_epoch    (capture_epoch),
        .capture_enable   (capture_enable),
        .capture_trigger  (capture_trigger),
        .capture_post     (capture_post),
        .channel_finished (channel_finished),
        .channel_wrapped  (channel_wrapped),
        .write_position   (write_position),
        .trigger_position (trigger_position),
        .overrun          (overrun),
        .empty            (writer_empty),
        .command_valid    (writer_valid),
        .command_ready    (writer_ready),
        .command_address  (writer_address),
        .write_data_next  (write_data_next),
        .write_data       (write_data)
    );

    wire        reader_valid;
    wire        reader_ready;
    wire [22:0] reader_address;

    trace_readback readback (
        .sdram_clock      (sdram_clock),
        .sdram_reset      (sdram_reset),
        .local_strobe     (readback_strobe),
        .local_write_data (readback_command),
        .local_done       (readback_done),
        .command_valid    (reader_valid),
        .command_ready    (reader_ready),
        .command_address  (reader_address),
        .read_data_valid  (read_data_valid),
        .read_data        (read_data),
        .bridge_clock     (bridge_clock),
        .bridge_reset     (bridge_reset),
        .stream_read      (stream_read),
        .stream_data      (stream_data),
        .stream_valid     (stream_valid)
    );

    // Command port
    //
    // The chosen command is registered before the controller, and a new one
    // is taken only into an empty register, so command_ready reaches nothing
    // but the register's valid flag. A command every second cycle is ample
    // for bursts of 8 cycles.
    reg         port_valid;
    reg         port_write;
    reg  [22:0] port_address;
    wire        port_open  = ~port_valid;
    wire        pick_write = writer_valid;

    assign writer_ready    = port_open;
    assign reader_ready    = port_open & ~writer_valid;
    assign command_valid   = port_valid;
    assign command_write   = port_write;
    assign command_address = port_address;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            port_valid <= 1'b0;
        else if (port_open)
            port_valid <= writer_valid | reader_valid;
        else if (command_ready)
            port_valid <= 1'b0;
    end

    // The address reaches the SDRAM's pins even with no command, so it is reset.
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            port_write   <= 1'b0;
            port_address <= 23'd0;
        end else if (port_open) begin
            port_write   <= pick_write;
            port_address <= pick_write ? writer_address : reader_address;
        end
    end

endmodule
