// Probe of the input path check: a bridge flag through its input delay into
// the next-state logic, two output registers and fabric flops. With
// PLANT_UNDELAYED the flag has no delay, so nextpnr times its paths itself,
// and with PLANT_LONG_PATH it first passes a chain of 10 LUTs.
module txe_probe (
    input  wire       usb_clk,
    input  wire       usb_txe_n,
    input  wire       stream_valid,
    output wire       usb_wr_n,
    output wire [1:0] usb_data
);

    // Flag into the fabric, delayed in its I/O cell
    wire txe_delayed;

`ifdef PLANT_UNDELAYED
    assign txe_delayed = usb_txe_n;
`else
    DELAYG #(
        .DEL_MODE ("SCLK_ZEROHOLD")
    ) txe_delay (
        .A (usb_txe_n),
        .Z (txe_delayed)
    );
`endif

    reg  [2:0] word_bytes;
    reg  [7:0] word;
    reg        write_n;
    wire       txe_late;

`ifdef PLANT_LONG_PATH
    // LUT4 cells, so that synthesis keeps every link
    wire [10:0] chain;

    assign chain[0] = txe_delayed;

    genvar stage;
    generate
        for (stage = 0; stage < 10; stage = stage + 1) begin : link
            LUT4 #(
                .INIT (16'h6666)
            ) cell (
                .A (chain[stage]),
                .B (word[stage % 8]),
                .C (1'b0),
                .D (1'b0),
                .Z (chain[stage + 1])
            );
        end
    endgenerate

    assign txe_late = chain[10];
`else
    assign txe_late = txe_delayed;
`endif

    // Stream input in its I/O cell, so the flag is the only untimed input
    wire stream_seen;

    IFS1P3DX stream_cell (
        .D    (stream_valid),
        .SP   (1'b1),
        .SCLK (usb_clk),
        .CD   (1'b0),
        .Q    (stream_seen)
    );

    // Next state
    wire       byte_written = !write_n && !txe_late;
    wire       word_spent   = word_bytes == 3'd0 || (word_bytes == 3'd1 && byte_written);
    wire       word_load    = word_spent && stream_seen;
    wire [2:0] bytes_next   = word_load ? 3'd4 : word_bytes - {2'd0, byte_written};
    wire [7:0] word_next    = word_load ? {word[6:0], stream_seen} :
                              byte_written ? {word[3:0], word[7:4]} : word;
    wire       write_n_next = bytes_next == 3'd0;

    always @(posedge usb_clk) begin
        word_bytes <= bytes_next;
        word       <= word_next;
        write_n    <= write_n_next;
    end

    // Output registers in the I/O cells
    OFS1P3BX write_cell (
        .D    (write_n_next),
        .SP   (1'b1),
        .SCLK (usb_clk),
        .PD   (1'b0),
        .Q    (usb_wr_n)
    );

    genvar bit;
    generate
        for (bit = 0; bit < 2; bit = bit + 1) begin : data_pin
            OFS1P3DX out_cell (
                .D    (word_next[bit] ^ word_next[bit + 4]),
                .SP   (1'b1),
                .SCLK (usb_clk),
                .CD   (1'b0),
                .Q    (usb_data[bit])
            );
        end
    endgenerate

endmodule
