// Deskew buffer of one member, 16 KB with even parity per byte
//
// The framer writes every frame byte at the low 14 bits of its extended
// position, and the group reader reads at its own position, so the buffer
// itself never compares positions. It reports where the member writes and
// flags parity errors on reads.
module deskew_buffer #(
    parameter FRAME_COLUMNS = 256,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire                     core_clock,
    input  wire                     core_reset,
    input  wire                     awake,

    input  wire                     frame_write_enable,
    input  wire [EXTENDED_BITS-1:0] frame_position,
    input  wire [7:0]               frame_data,
    input  wire                     frame_in_frame,

    output reg                      in_frame,
    output reg  [EXTENDED_BITS-1:0] write_position,
    output reg  [EXTENDED_BITS-1:0] start_position,

    input  wire                     read_enable,
    // the reader keeps the extended form, and only the ring address is used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [EXTENDED_BITS-1:0] read_position,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [7:0]               read_data,
    output reg                      read_parity_error
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    // Clock gate, shut while the unit is held asleep
    wire gated_clock;
    wire clock_enable;

    clock_gate gate (
        .clock       (core_clock),
        .enable      (awake),
        .test_enable (1'b0),
        .gated_clock (gated_clock),
        .clock_enable(clock_enable)
    );

    localparam FRAME_BYTES   = 4 * FRAME_COLUMNS;
    localparam POSITION_BITS = $clog2(FRAME_BYTES);

    // Write port register
    // The framer sits by its lane and the buffer by its block RAMs, often
    // across the device, so the framer's write is registered again here and
    // that route gets a whole cycle.
    reg                     incoming_write;
    reg                     incoming_in_frame;
    reg [EXTENDED_BITS-1:0] incoming_position;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            incoming_write    <= 1'b0;
            incoming_in_frame <= 1'b0;
        end else if (clock_enable) begin
            incoming_write    <= frame_write_enable;
            incoming_in_frame <= frame_in_frame;
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        incoming_position <= frame_position;
    end

    // Write side
    wire [2:0]  write_block   = incoming_position[13:11];

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            in_frame       <= 1'b0;
            write_position <= {EXTENDED_BITS{1'b0}};
            start_position <= {EXTENDED_BITS{1'b0}};
        end else if (clock_enable) begin
            in_frame <= incoming_in_frame;
            if (incoming_write)
                write_position <= incoming_position + 1'b1;
            if (incoming_in_frame && !in_frame)
                start_position <= {incoming_position[EXTENDED_BITS-1:POSITION_BITS], {POSITION_BITS{1'b0}}};
        end
    end

    // Storage
    wire [2:0]  read_block   = read_position[13:11];
    wire [10:0] read_address = read_position[10:0];
    wire [71:0] block_data;

    // Each block RAM takes its own copy of the write address and word.
    // With one set of nets shared by all eight, nextpnr's static placer
    // piles the eight blocks on one spot and never spreads them.
    reg [87:0] block_address;
    reg [71:0] block_word;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : block
            (* keep *)
            always @(posedge gated_clock) if (clock_enable) begin
                block_address[11*b +: 11] <= frame_position[10:0];
                block_word[9*b +: 9]      <= {^frame_data, frame_data};
            end

            sram_2kx9 ram (
                .write_clock  (core_clock),
                .write_enable (incoming_write && write_block == b),
                .write_address(block_address[11*b +: 11]),
                .write_data   (block_word[9*b +: 9]),
                .read_clock   (core_clock),
                .read_enable  (read_enable && read_block == b),
                .read_address (read_address),
                .read_data    (block_data[9*b +: 9])
            );
        end
    endgenerate

    // Read data and parity, two cycles after read_enable
    reg       read_pending;
    reg [2:0] read_select;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            read_pending      <= 1'b0;
            read_parity_error <= 1'b0;
        end else if (clock_enable) begin
            read_pending      <= read_enable;
            read_parity_error <= read_pending & ^block_data[9*read_select +: 9];
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        if (read_enable)
            read_select <= read_block;
        read_data <= block_data[9*read_select +: 8];
    end

`ifndef SYNTHESIS
    // every flop behind the gate
    wire [$bits({
        incoming_write, incoming_in_frame, incoming_position, in_frame,
        write_position, start_position, read_pending, read_parity_error, read_select,
        read_data, block_address, block_word
    })-1:0] gated_state = {
        incoming_write, incoming_in_frame, incoming_position, in_frame,
        write_position, start_position, read_pending, read_parity_error, read_select,
        read_data, block_address, block_word
    };

    clock_gate_check #(.WIDTH($bits(gated_state))) gate_check (
        .clock (core_clock),
        .reset (local_reset),
        .enable(awake),
        .state (gated_state)
    );
`endif

endmodule
