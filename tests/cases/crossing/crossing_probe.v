// Two clocks through the crossing modules, for the routed crossing check
module crossing_probe (
    input  wire clock_a,
    input  wire clock_b,
    input  wire reset_n,
    output reg  fifo_parity,
    output wire level_seen,
    output wire pulse_seen,
    output reg  other_seen,
    output reg  bank_seen
);

    // Domain resets

    wire reset_a;
    wire reset_b;

    domain_reset release_a (
        .clock     (clock_a),
        .reset_in  (~reset_n),
        .reset_out (reset_a)
    );

    domain_reset release_b (
        .clock     (clock_b),
        .reset_in  (~reset_n),
        .reset_out (reset_b)
    );

    // Source counter on clock_a

    reg [7:0] count;

    always @(posedge clock_a or posedge reset_a) begin
        if (reset_a)
            count <= 8'd0;
        else
            count <= count + 8'd1;
    end

    // Bytes into clock_b, whose register reads the storage directly

    wire [7:0] read_data;
    wire       read_valid;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (8),
        .DEPTH_LOG2 (4),
        .MEMORY     ("registers")
    ) fifo (
        .write_clock  (clock_a),
        .write_reset  (reset_a),
        .write_enable (1'b1),
        .write_data   (count),
        .write_ready  (),
        .write_fill   (),
        .read_clock   (clock_b),
        .read_reset   (reset_b),
        .read_enable  (1'b1),
        .read_data    (read_data),
        .read_valid   (read_valid),
        .read_fill    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clock_b) begin
        if (read_valid)
            fifo_parity <= ^read_data;
    end

    // A level and a pulse into clock_b

    sync_bit level_sync (
        .clock    (clock_b),
        .reset    (reset_b),
        .data_in  (count[7]),
        .data_out (level_seen)
    );

    sync_pulse pulse_sync (
        .source_clock      (clock_a),
        .source_reset      (reset_a),
        .source_pulse      (count[3:0] == 4'd0),
        .destination_clock (clock_b),
        .destination_reset (reset_b),
        .destination_pulse (pulse_seen)
    );

    // A second level, through a synchronizer or, planted, straight into a
    // clock_b flop

`ifdef PLANT_UNSYNCHRONIZED
    always @(posedge clock_b)
        other_seen <= count[6];
`else
    wire other_at_b;

    sync_bit other_sync (
        .clock    (clock_b),
        .reset    (reset_b),
        .data_in  (count[6]),
        .data_out (other_at_b)
    );

    always @(posedge clock_b)
        other_seen <= other_at_b;
`endif

    // The reset of clock_a, taken into clock_b through the right bank's
    // synchronizer as tx_r takes the tx reset

    wire reset_a_at_b;

    right_bank_reset bank_reset (
        .clock      (clock_b),
        .root_reset (reset_a),
        .local_reset(reset_a_at_b)
    );

    always @(posedge clock_b or posedge reset_a_at_b) begin
        if (reset_a_at_b)
            bank_seen <= 1'b0;
        else
            bank_seen <= 1'b1;
    end

endmodule
