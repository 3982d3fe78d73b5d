// armidale-vcat receiver, FPGA top level
module armidale_top #(
    parameter FRAME_COLUMNS  = 256,
    parameter TRACE_ROW_BITS = 12
) (
    input  wire        osc_clk,
    input  wire        reset_n,

    input  wire [7:0]  member_l,
    input  wire        member_l_clk,
    input  wire [7:0]  member_r,
    input  wire        member_r_clk,
    output wire        overhead_l,
    output wire        overhead_r,

    output wire [7:0]  lane_l,
    output wire        lane_l_clk,
    output wire [7:0]  lane_r,
    output wire        lane_r_clk,

    input  wire        usb_clk,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_a,

    output wire [3:0]  status_led
);

    // Clocks
    wire [1:0] lane_edge_clock;
    wire [1:0] lane_clock;
    wire       pll_core_clock;
    wire       core_clock;
    wire       tx_edge_clock;
    wire       tx_clock;
    wire       tx_right_edge_clock;
    wire       tx_right_clock;
    wire       sdram_clock;
    wire       bridge_clock = usb_clk;
    wire       pll_locked;
    wire       tx_ddr_reset;
    wire       tx_right_ddr_reset;
    wire       tx_edge_ready;

    // sdram_io forwards the SDRAM clock inverted and needs no shifted copy.
    /* verilator lint_off PINCONNECTEMPTY */
    clock_plan clocks (
        .osc_clk             (osc_clk),
        .member_l_clk        (member_l_clk),
        .member_r_clk        (member_r_clk),
        .lane_edge_clock     (lane_edge_clock),
        .lane_clock          (lane_clock),
        .core_clock          (pll_core_clock),
        .tx_edge_clock       (tx_edge_clock),
        .tx_clock            (tx_clock),
        .tx_right_edge_clock (tx_right_edge_clock),
        .tx_right_clock      (tx_right_clock),
        .sdram_clock         (sdram_clock),
        .sdram_capture_clock (),
        .pll_locked          (pll_locked),
        .tx_ddr_reset        (tx_ddr_reset),
        .tx_right_ddr_reset  (tx_right_ddr_reset),
        .tx_edge_ready       (tx_edge_ready)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Resets
    wire       power_on_reset;
    wire       core_reset;
    wire [1:0] lane_reset;
    wire       tx_lane_reset;
    wire       tx_reset;
    wire       tx_lane_idle;
    wire       sdram_reset;
    wire       bridge_reset;
    wire [1:0] lane_hold_reset;
    wire [5:1] host_domain_reset;

    reset_plan resets (
        .osc_clk           (osc_clk),
        .reset_n           (reset_n),
        .pll_locked        (pll_locked),
        .tx_edge_ready     (tx_edge_ready),
        .lane_hold_reset   (lane_hold_reset),
        .host_domain_reset (host_domain_reset),
        .core_clock        (core_clock),
        .lane_clock        (lane_clock),
        .tx_clock          (tx_clock),
        .sdram_clock       (sdram_clock),
        .bridge_clock      (bridge_clock),
        .power_on_reset    (power_on_reset),
        .core_reset        (core_reset),
        .lane_reset        (lane_reset),
        .tx_lane_reset     (tx_lane_reset),
        .tx_reset          (tx_reset),
        .tx_lane_idle      (tx_lane_idle),
        .sdram_reset       (sdram_reset),
        .bridge_reset      (bridge_reset)
    );

    // The ASIC divides tx_clock by two for the core. Here the left PLL makes
    // the same clock, and the wrapper passes it on.
    clock_divider core_divider (
        .source_clock  (tx_clock),
        .reset         (power_on_reset),
        .pll_clock     (pll_core_clock),
        .divided_clock (core_clock)
    );

    // Member lanes
    wire [15:0] member_pins = {member_r, member_l};
    wire [63:0] member_bits;

    ddr_input left_input (
        .edge_clock (lane_edge_clock[0]),
        .lane_clock (lane_clock[0]),
        .lane_reset (lane_reset[0]),
        .pins       (member_pins[7:0]),
        .bits       (member_bits[31:0])
    );

    ddr_input right_input (
        .edge_clock (lane_edge_clock[1]),
        .lane_clock (lane_clock[1]),
        .lane_reset (lane_reset[1]),
        .pins       (member_pins[15:8]),
        .bits       (member_bits[63:32])
    );

    wire [127:0] member_byte;
    wire [15:0]  member_byte_valid;
    wire [15:0]  member_realign;
    wire [15:0]  lane_locked;
    wire [47:0]  lane_bit_offset;
    wire [511:0] lane_realigns;

    genvar member;
    generate
        for (member = 0; member < 16; member = member + 1) begin : receiver
            lane_receiver lane (
                .lane_clock    (lane_clock[member / 8]),
                .lane_reset    (lane_reset[member / 8]),
                .lane_bits     (member_bits[4*member +: 4]),
                .realign       (member_realign[member]),
                .byte_data     (member_byte[8*member +: 8]),
                .byte_valid    (member_byte_valid[member]),
                .locked        (lane_locked[member]),
                .bit_offset    (lane_bit_offset[3*member +: 3]),
                .realign_count (lane_realigns[32*member +: 32])
            );
        end
    endgenerate

    // Register buses, domains 1 core, 2 lane_l, 3 lane_r, 4 tx, 5 sdram
    wire [5:1]    local_strobe;
    wire [5:1]    local_write;
    wire [5*12:1] local_address;
    wire [5*32:1] local_write_data;
    wire [5:1]    local_done;
    wire [5*32:1] local_read_data;
    wire [5:1]    local_error;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : lane_bus
            lane_registers registers (
                .clock            (lane_clock[side]),
                .reset            (lane_reset[side]),
                .local_strobe     (local_strobe[side+2]),
                .local_write      (local_write[side+2]),
                .local_address    (local_address[12*(side+2) -: 12]),
                .local_write_data (local_write_data[32*(side+2) -: 32]),
                .local_done       (local_done[side+2]),
                .local_read_data  (local_read_data[32*(side+2) -: 32]),
                .local_error      (local_error[side+2]),
                .lane_locked      (lane_locked[8*side +: 8]),
                .lane_offset      (lane_bit_offset[24*side +: 24]),
                .lane_realigns    (lane_realigns[256*side +: 256])
            );
        end
    endgenerate

    // Core
    wire [575:0] client_read_data;
    wire [3:0]   client_read_valid;
    wire [3:0]   client_read_enable;
    wire [39:0]  client_read_fill;
    wire [199:0] client_status;
    wire [3:0]   client_status_valid;
    wire [15:0]  member_fail;
    wire [3:0]   group_rs_ack;
    wire [3:0]   group_aligned;
    wire [1:0]   side_stopped;
    wire [15:0]  member_in_frame;
    wire [15:0]  member_multiframe;

    vcat_core #(
        .FRAME_COLUMNS (FRAME_COLUMNS)
    ) core (
        .power_on_reset      (power_on_reset),
        .lane_clock          (lane_clock),
        .lane_reset          (lane_reset),
        .member_byte         (member_byte),
        .member_byte_valid   (member_byte_valid),
        .member_realign      (member_realign),
        .core_clock          (core_clock),
        .core_reset          (core_reset),
        .side_stopped        (side_stopped),
        .member_in_frame     (member_in_frame),
        .member_multiframe   (member_multiframe),
        .lane_hold_reset     (lane_hold_reset),
        .local_strobe        (local_strobe[1]),
        .local_write         (local_write[1]),
        .local_address       (local_address[12:1]),
        .local_write_data    (local_write_data[32:1]),
        .local_done          (local_done[1]),
        .local_read_data     (local_read_data[32:1]),
        .local_error         (local_error[1]),
        .member_fail         (member_fail),
        .group_rs_ack        (group_rs_ack),
        .group_aligned       (group_aligned),
        .tx_clock            (tx_clock),
        .tx_reset            (tx_reset),
        .client_read_enable  (client_read_enable),
        .client_read_data    (client_read_data),
        .client_read_valid   (client_read_valid),
        .client_read_fill    (client_read_fill),
        .client_status       (client_status),
        .client_status_valid (client_status_valid)
    );

    wire overhead;

    reverse_overhead overhead_sender (
        .core_clock    (core_clock),
        .core_reset    (core_reset),
        .member_fail   (member_fail),
        .group_rs_ack  (group_rs_ack),
        .group_aligned (group_aligned),
        .overhead      (overhead)
    );

    // Each reverse overhead pin has its own register in the I/O cell, so both
    // sides see the same delay from core_clock. The registers take no reset
    // and delay the word by one core cycle, reset included, so that the line
    // card sees the same waveform as from reverse_overhead.
    OFS1P3DX overhead_left_cell (
        .D    (overhead),
        .SP   (1'b1),
        .SCLK (core_clock),
        .CD   (1'b0),
        .Q    (overhead_l)
    );

    OFS1P3DX overhead_right_cell (
        .D    (overhead),
        .SP   (1'b1),
        .SCLK (core_clock),
        .CD   (1'b0),
        .Q    (overhead_r)
    );

    // Transmit
    wire [63:0] lane_bits;

    tx_core transmit (
        .tx_clock            (tx_clock),
        .tx_lane_reset       (tx_lane_reset),
        .tx_reset            (tx_reset),
        .tx_lane_idle        (tx_lane_idle),
        .client_status       (client_status),
        .client_status_valid (client_status_valid),
        .fifo_read_enable (client_read_enable),
        .fifo_read_data   (client_read_data),
        .fifo_read_valid  (client_read_valid),
        .fifo_read_fill   (client_read_fill),
        .local_strobe     (local_strobe[4]),
        .local_write      (local_write[4]),
        .local_address    (local_address[48:37]),
        .local_write_data (local_write_data[128:97]),
        .local_done       (local_done[4]),
        .local_read_data  (local_read_data[128:97]),
        .local_error      (local_error[4]),
        .lane_bits        (lane_bits)
    );

    wire [31:0] right_lane_bits;

    right_lane_elastic right_elastic (
        .tx_clock       (tx_clock),
        .tx_lane_reset  (tx_lane_reset),
        .tx_bits        (lane_bits[63:32]),
        .tx_right_clock (tx_right_clock),
        .tx_right_bits  (right_lane_bits)
    );

    ddr_output left_output (
        .edge_clock     (tx_edge_clock),
        .transmit_clock (tx_clock),
        .ddr_reset      (tx_ddr_reset),
        .bits           (lane_bits[31:0]),
        .pins           (lane_l),
        .clock_pin      (lane_l_clk)
    );

    ddr_output right_output (
        .edge_clock     (tx_right_edge_clock),
        .transmit_clock (tx_right_clock),
        .ddr_reset      (tx_right_ddr_reset),
        .bits           (right_lane_bits),
        .pins           (lane_r),
        .clock_pin      (lane_r_clk)
    );

    // Host bridge
    wire        readback_strobe;
    wire [31:0] readback_command;
    wire        readback_done;
    wire        controller_ready;
    wire [7:0]  usb_data_in;
    wire [7:0]  usb_data_out;
    wire [7:0]  usb_data_release;
    wire        request_valid;
    wire [7:0]  request_opcode;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        response_valid;
    wire [7:0]  response_status;
    wire [31:0] response_data;
    wire [23:0] response_words;
    wire [31:0] stream_data;
    wire        stream_valid;
    wire        stream_read;
    wire        stream_ready;
    wire        stream_cut;

    // The tag is echoed by the bridge and needs no decoding.
    /* verilator lint_off PINCONNECTEMPTY */
    usb_bridge bridge (
        .bridge_clock     (bridge_clock),
        .bridge_reset     (bridge_reset),
        .usb_data_in      (usb_data_in),
        .usb_data_out     (usb_data_out),
        .usb_data_release (usb_data_release),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .request_valid    (request_valid),
        .request_opcode   (request_opcode),
        .request_tag      (),
        .request_address  (request_address),
        .request_data     (request_data),
        .response_valid   (response_valid),
        .response_status  (response_status),
        .response_data    (response_data),
        .response_words   (response_words),
        .stream_data      (stream_data),
        .stream_valid     (stream_valid),
        .stream_read      (stream_read),
        .stream_ready     (stream_ready),
        .stream_cut       (stream_cut)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : usb_pad
            BB pad (
                .I (usb_data_out[bit_index]),
                .T (usb_data_release[bit_index]),
                .O (usb_data_in[bit_index]),
                .B (usb_data[bit_index])
            );
        end
    endgenerate

    assign usb_siwu_n = 1'b1;

    register_master registers (
        .bridge_clock      (bridge_clock),
        .bridge_reset      (bridge_reset),
        .power_on_reset    (power_on_reset),
        .request_valid     (request_valid),
        .request_opcode    (request_opcode),
        .request_address   (request_address),
        .request_data      (request_data),
        .response_valid    (response_valid),
        .response_status   (response_status),
        .response_data     (response_data),
        .response_words    (response_words),
        .stream_ready      (stream_ready),
        .stream_cut        (stream_cut),
        .host_domain_reset (host_domain_reset),
        .domain_clock      ({sdram_clock, tx_clock, lane_clock[1], lane_clock[0], core_clock}),
        .domain_reset      ({sdram_reset, tx_reset, lane_reset[1], lane_reset[0], core_reset}),
        .local_strobe      (local_strobe),
        .local_write       (local_write),
        .local_address     (local_address),
        .local_write_data  (local_write_data),
        .local_done        (local_done),
        .local_read_data   (local_read_data),
        .local_error       (local_error),
        .controller_ready  (controller_ready),
        .readback_strobe   (readback_strobe),
        .readback_command  (readback_command),
        .readback_done     (readback_done)
    );

    // Status LEDs
    // group_aligned is an AND of resequencer flops, so it is registered in
    // core first. Sampled directly, a glitch of the AND could reach the LED.
    reg [3:0] group_aligned_held;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset)
            group_aligned_held <= 4'd0;
        else
            group_aligned_held <= group_aligned;
    end

    sync_bit #(.WIDTH(4)) aligned_sync (
        .clock    (bridge_clock),
        .reset    (bridge_reset),
        .data_in  (group_aligned_held),
        .data_out (status_led)
    );

    // Trace capture
    wire        command_valid;
    wire        command_ready;
    wire        command_write;
    wire [22:0] command_address;
    wire        write_data_next;
    wire [31:0] write_data;
    wire        read_data_valid;
    wire [31:0] read_data;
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
        .local_strobe      (local_strobe[5]),
        .local_write       (local_write[5]),
        .local_address     (local_address[60:49]),
        .local_write_data  (local_write_data[160:129]),
        .local_done        (local_done[5]),
        .local_read_data   (local_read_data[160:129]),
        .local_error       (local_error[5]),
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

    // SDRAM
    wire [3:0]  io_command;
    wire [1:0]  io_bank;
    wire [11:0] io_address;
    wire [3:0]  io_mask;
    wire [31:0] io_write_data;
    wire        io_write_enable;
    wire [31:0] io_read_data;

    // Refreshes are counted from the controller's own counter.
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

    sdram_io sdram_pins (
        .sdram_clock     (sdram_clock),
        .sdram_reset     (sdram_reset),
        .io_command      (io_command),
        .io_bank         (io_bank),
        .io_address      (io_address),
        .io_mask         (io_mask),
        .io_write_data   (io_write_data),
        .io_write_enable (io_write_enable),
        .io_read_data    (io_read_data),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq)
    );

endmodule
