// Burst read engine of the SDRAM and its FIFO into the bridge domain
//
// A command names a start block and a number of blocks of 256 words. We
// issue 8-word read bursts in address order whenever the words in the FIFO
// and those still due from the controller leave room for 8 more, because
// the controller's read data cannot wait. The FIFO carries the words into
// the bridge domain, where usb_bridge sends them.
module trace_readback (
    input  wire        sdram_clock,
    input  wire        sdram_reset,

    // command, from its own register_crossing, with the blocks less one in
    // bits 30:16 and the start block in bits 14:0
    input  wire        local_strobe,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] local_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         local_done,

    // controller read port
    output reg         command_valid,
    input  wire        command_ready,
    output wire [22:0] command_address,
    input  wire        read_data_valid,
    input  wire [31:0] read_data,

    // bridge side of the FIFO
    input  wire        bridge_clock,
    input  wire        bridge_reset,
    input  wire        stream_read,
    output wire [31:0] stream_data,
    output wire        stream_valid
);

    localparam FIFO_LOG2 = 9;

    // The room test is registered and runs on a registered fill, so it may
    // miss the burst accepted in the cycle before and a word written in the
    // cycle before that. We keep two more bursts of room to cover them.
    localparam [10:0] ROOM = (11'd1 << FIFO_LOG2) - 11'd24;

    // Command
    reg        pending;
    reg [14:0] pending_blocks;
    reg [14:0] pending_start;
    reg        busy;
    reg [19:0] burst;
    reg [20:0] bursts_left;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            pending    <= 1'b0;
            local_done <= 1'b0;
        end else begin
            local_done <= 1'b0;
            if (local_strobe)
                pending <= 1'b1;
            else if (pending && !busy) begin
                pending    <= 1'b0;
                local_done <= 1'b1;
            end
        end
    end

    always @(posedge sdram_clock) begin
        if (local_strobe) begin
            pending_blocks <= local_write_data[30:16];
            pending_start  <= local_write_data[14:0];
        end
    end

    // Read data, registered on its way into the FIFO
    reg        word_valid;
    reg [31:0] word;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            word_valid <= 1'b0;
        else
            word_valid <= read_data_valid;
    end

    always @(posedge sdram_clock) begin
        word <= read_data;
    end

    // Bursts, while the FIFO has room for every word still due
    wire [FIFO_LOG2:0] fill;
    reg  [10:0]        due;
    reg                room;
    wire               accepted = command_valid & command_ready;
    wire               start    = pending & ~busy & ~local_strobe;

    reg [FIFO_LOG2:0] fill_seen;

    always @(posedge sdram_clock) begin
        fill_seen <= fill;
        room      <= ({1'b0, fill_seen} + due) <= ROOM;
    end

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            busy          <= 1'b0;
            command_valid <= 1'b0;
            bursts_left   <= 21'd0;
            due           <= 11'd0;
        end else begin
            if (start) begin
                busy        <= 1'b1;
                bursts_left <= {1'b0, pending_blocks, 5'd0} + 21'd32;
            end else if (busy && bursts_left == 21'd0 && !command_valid) begin
                busy <= 1'b0;
            end

            if (accepted)
                command_valid <= 1'b0;
            else if (busy && !command_valid && bursts_left != 21'd0 && room)
                command_valid <= 1'b1;

            if (!accepted && busy && !command_valid && bursts_left != 21'd0 && room)
                bursts_left <= bursts_left - 21'd1;

            due <= due + (accepted ? 11'd8 : 11'd0) - {10'd0, word_valid};
        end
    end

    // The address reaches the SDRAM's pins even with no command, so it is reset.
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            burst <= 20'd0;
        else if (start)
            burst <= {pending_start, 5'd0};
        else if (accepted)
            burst <= burst + 20'd1;
    end

    assign command_address = {burst, 3'b000};

    // The credit above keeps the FIFO from filling, so write_ready is not watched.
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (FIFO_LOG2),
        .MEMORY     ("sram")
    ) fifo (
        .write_clock  (sdram_clock),
        .write_reset  (sdram_reset),
        .write_enable (word_valid),
        .write_data   (word),
        .write_ready  (),
        .write_fill   (fill),
        .read_clock   (bridge_clock),
        .read_reset   (bridge_reset),
        .read_enable  (stream_read),
        .read_data    (stream_data),
        .read_valid   (stream_valid),
        .read_fill    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
