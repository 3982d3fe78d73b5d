// SDRAM pins with their registers in the I/O cells
//
// Every output, output enable and input of the SDRAM bus is registered in its
// own I/O cell on sdram_clock, so the pin timing does not depend on placement.
// The SDRAM gets sdram_clock inverted, which puts its sampling edge in the
// middle of our command cycle and brings read data back centred on our rising
// edge CAS latency + 1 cycles after the command leaves its register.
module sdram_io (
    input  wire        sdram_clock,
    input  wire        sdram_reset,

    input  wire [3:0]  io_command,
    input  wire [1:0]  io_bank,
    input  wire [11:0] io_address,
    input  wire [3:0]  io_mask,
    input  wire [31:0] io_write_data,
    input  wire        io_write_enable,
    output wire [31:0] io_read_data,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // Clock, inverted
    ODDRX1F clock_cell (
        .D0   (1'b0),
        .D1   (1'b1),
        .SCLK (sdram_clock),
        .RST  (1'b0),
        .Q    (sdram_clk)
    );

    // Clock enable, low while sdram_reset is asserted. A burst caught by the
    // reset is suspended and finishes harmlessly during the power-up wait
    // that follows the release.
    OFS1P3DX clock_enable_cell (
        .D    (1'b1),
        .SP   (1'b1),
        .SCLK (sdram_clock),
        .CD   (sdram_reset),
        .Q    (sdram_cke)
    );

    // Chip select and masks, preset while sdram_reset is asserted so that
    // the SDRAM sees no command from the moment the reset arrives.
    OFS1P3BX select_cell (
        .D    (io_command[3]),
        .SP   (1'b1),
        .SCLK (sdram_clock),
        .PD   (sdram_reset),
        .Q    (sdram_cs_n)
    );

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : mask_pin
            OFS1P3BX pin_register (
                .D    (io_mask[i]),
                .SP   (1'b1),
                .SCLK (sdram_clock),
                .PD   (sdram_reset),
                .Q    (sdram_dqm[i])
            );
        end
    endgenerate

    // Command, bank and address
    wire [16:0] control      = {io_command[2:0], io_bank, io_address};
    wire [16:0] control_pins;

    generate
        for (i = 0; i < 17; i = i + 1) begin : control_pin
            OFS1P3DX pin_register (
                .D    (control[i]),
                .SP   (1'b1),
                .SCLK (sdram_clock),
                .CD   (1'b0),
                .Q    (control_pins[i])
            );
        end
    endgenerate

    assign {sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a} = control_pins;

    // Data. The three registers of a pin share one I/O cell and therefore one
    // clock and one set/reset line, so the input register also runs on
    // sdram_clock and all three take sdram_reset.
    wire release_bus = !io_write_enable;

    generate
        for (i = 0; i < 32; i = i + 1) begin : data_pin
            wire out_bit;
            wire tristate;
            wire in_bit;

            OFS1P3DX out_cell (
                .D    (io_write_data[i]),
                .SP   (1'b1),
                .SCLK (sdram_clock),
                .CD   (sdram_reset),
                .Q    (out_bit)
            );

            OFS1P3BX tristate_cell (
                .D    (release_bus),
                .SP   (1'b1),
                .SCLK (sdram_clock),
                .PD   (sdram_reset),
                .Q    (tristate)
            );

            IFS1P3DX in_cell (
                .D    (in_bit),
                .SP   (1'b1),
                .SCLK (sdram_clock),
                .CD   (sdram_reset),
                .Q    (io_read_data[i])
            );

            BB pad (
                .I (out_bit),
                .T (tristate),
                .O (in_bit),
                .B (sdram_dq[i])
            );
        end
    endgenerate

endmodule
