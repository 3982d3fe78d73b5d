// 512 x 36 simple dual-port SRAM macro with an output register behind its read register
//
// The read register loads on read_enable as in sram_512x36. The output
// register loads from it on output_enable, and read_data is the output
// register. The FPGA build maps both to one DP16KD in its 36-bit form, whose
// clock to output from the output register is 0.8 ns against 5.0 ns from
// the read register, so the word can travel a whole cycle to its reader.
module sram_512x36_pipelined (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [35:0] write_data,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    input  wire        output_enable,
    output wire [35:0] read_data
);

    // The FPGA synthesis takes the block RAM, every other build the model.
`ifdef SYNTHESIS
`ifndef ASIC
`define SRAM_512X36_BLOCK
`endif
`endif

`ifdef SRAM_512X36_BLOCK
    // FPGA mapping
    // The pins are those that yosys gives the 36-bit DP16KD of sram_512x36,
    // with REGMODE OUTREG on both halves. In this form every read pin is on
    // port B, so OCEB enables the output register of both halves, as it does
    // when nextpnr lowers a PDPW16KD with OCER.
    wire [17:0] low_data;
    wire [17:0] high_data;

    DP16KD #(
        .DATA_WIDTH_A       (36),
        .DATA_WIDTH_B       (36),
        .REGMODE_A          ("OUTREG"),
        .REGMODE_B          ("OUTREG"),
        .RESETMODE          ("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A         ("0b000"),
        .CSDECODE_B         ("0b000"),
        .CLKAMUX            ("CLKA"),
        .CLKBMUX            ("CLKB"),
        .GSR                ("AUTO")
    ) block (
        .CLKA (write_clock),
        .WEA  (1'b1),
        .CEA  (write_enable),
        .OCEA (1'b0),
        .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0 (1'b1), .ADA1 (1'b1), .ADA2 (1'b1), .ADA3 (1'b1), .ADA4 (1'b0),
        .ADA5 (write_address[0]), .ADA6 (write_address[1]), .ADA7 (write_address[2]),
        .ADA8 (write_address[3]), .ADA9 (write_address[4]), .ADA10(write_address[5]),
        .ADA11(write_address[6]), .ADA12(write_address[7]), .ADA13(write_address[8]),
        .DIA0 (write_data[0]),  .DIA1 (write_data[1]),  .DIA2 (write_data[2]),  .DIA3 (write_data[3]),
        .DIA4 (write_data[4]),  .DIA5 (write_data[5]),  .DIA6 (write_data[6]),  .DIA7 (write_data[7]),
        .DIA8 (write_data[8]),  .DIA9 (write_data[9]),  .DIA10(write_data[10]), .DIA11(write_data[11]),
        .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
        .DIA16(write_data[16]), .DIA17(write_data[17]),
        .DIB0 (write_data[18]), .DIB1 (write_data[19]), .DIB2 (write_data[20]), .DIB3 (write_data[21]),
        .DIB4 (write_data[22]), .DIB5 (write_data[23]), .DIB6 (write_data[24]), .DIB7 (write_data[25]),
        .DIB8 (write_data[26]), .DIB9 (write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
        .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]), .DIB15(write_data[33]),
        .DIB16(write_data[34]), .DIB17(write_data[35]),
        .CLKB (read_clock),
        .WEB  (1'b0),
        .CEB  (read_enable),
        .OCEB (output_enable),
        .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
        .ADB5 (read_address[0]), .ADB6 (read_address[1]), .ADB7 (read_address[2]),
        .ADB8 (read_address[3]), .ADB9 (read_address[4]), .ADB10(read_address[5]),
        .ADB11(read_address[6]), .ADB12(read_address[7]), .ADB13(read_address[8]),
        .DOA0 (low_data[0]),  .DOA1 (low_data[1]),  .DOA2 (low_data[2]),  .DOA3 (low_data[3]),
        .DOA4 (low_data[4]),  .DOA5 (low_data[5]),  .DOA6 (low_data[6]),  .DOA7 (low_data[7]),
        .DOA8 (low_data[8]),  .DOA9 (low_data[9]),  .DOA10(low_data[10]), .DOA11(low_data[11]),
        .DOA12(low_data[12]), .DOA13(low_data[13]), .DOA14(low_data[14]), .DOA15(low_data[15]),
        .DOA16(low_data[16]), .DOA17(low_data[17]),
        .DOB0 (high_data[0]),  .DOB1 (high_data[1]),  .DOB2 (high_data[2]),  .DOB3 (high_data[3]),
        .DOB4 (high_data[4]),  .DOB5 (high_data[5]),  .DOB6 (high_data[6]),  .DOB7 (high_data[7]),
        .DOB8 (high_data[8]),  .DOB9 (high_data[9]),  .DOB10(high_data[10]), .DOB11(high_data[11]),
        .DOB12(high_data[12]), .DOB13(high_data[13]), .DOB14(high_data[14]), .DOB15(high_data[15]),
        .DOB16(high_data[16]), .DOB17(high_data[17])
    );

    assign read_data = {high_data, low_data};
`undef SRAM_512X36_BLOCK
`else
    // Model
    // The read register and its collision check are those of sram_512x36.
    wire [35:0] read_word;
    reg  [35:0] output_word;

    sram_512x36 core (
        .write_clock  (write_clock),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data),
        .read_clock   (read_clock),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_word)
    );

    always @(posedge read_clock) begin
        if (output_enable)
            output_word <= read_word;
    end

    assign read_data = output_word;
`endif

endmodule
