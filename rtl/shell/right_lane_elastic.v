// Right output lanes from the tx domain into tx_r
//
// Both transmit clocks come from the same oscillator, so the FIFO only has
// to absorb their fixed phase offset. The reader waits for START_FILL words
// before it starts, then takes one word every cycle and never catches the
// writer. If the FIFO ever runs dry, after a reset of either side, the
// reader sends zeros and waits for the preset fill again. Both sides belong
// to the lane output stage, so a tx reset leaves them running. The tx_r reset
// is made here from the transmit lane reset, beside the bank
// (right_bank_reset).
module right_lane_elastic #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4,
    parameter START_FILL = 4
) (
    input  wire             tx_clock,
    input  wire             tx_lane_reset,
    input  wire [WIDTH-1:0] tx_bits,

    input  wire             tx_right_clock,
    output reg  [WIDTH-1:0] tx_right_bits
);

    wire tx_right_reset;

    right_bank_reset right_reset (
        .clock      (tx_right_clock),
        .root_reset (tx_lane_reset),
        .local_reset(tx_right_reset)
    );

    wire                  read_valid;
    wire [WIDTH-1:0]      read_data;
    wire [DEPTH_LOG2:0]   read_fill;
    reg                   running;

    // Register the lane bits on the tx side before the storage, because the
    // lane transmitters sit in the middle of the device.
    reg [WIDTH-1:0] held_bits;

    always @(posedge tx_clock)
        held_bits <= tx_bits;

    // write fill and ready are not needed, the reader paces the FIFO
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2),
        .MEMORY     ("registers")
    ) elastic (
        .write_clock  (tx_clock),
        .write_reset  (tx_lane_reset),
        .write_enable (1'b1),
        .write_data   (held_bits),
        .write_ready  (),
        .write_fill   (),
        .read_clock   (tx_right_clock),
        .read_reset   (tx_right_reset),
        .read_enable  (running),
        .read_data    (read_data),
        .read_valid   (read_valid),
        .read_fill    (read_fill)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge tx_right_clock or posedge tx_right_reset) begin
        if (tx_right_reset)
            running <= 1'b0;
        else if (!read_valid)
            running <= 1'b0;
        else if (read_fill >= START_FILL[DEPTH_LOG2:0])
            running <= 1'b1;
    end

    // Register the word straight from the storage and send zeros from the
    // next stage, to keep the read path down to the storage's own read logic.
    reg [WIDTH-1:0] fifo_bits;
    reg             fifo_bits_valid;

    always @(posedge tx_right_clock or posedge tx_right_reset) begin
        if (tx_right_reset)
            fifo_bits_valid <= 1'b0;
        else
            fifo_bits_valid <= running && read_valid;
    end

    always @(posedge tx_right_clock) begin
        fifo_bits     <= read_data;
        tx_right_bits <= fifo_bits_valid ? fifo_bits : {WIDTH{1'b0}};
    end

endmodule
