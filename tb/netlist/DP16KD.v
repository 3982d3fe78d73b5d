// Testbench model of the ECP5 DP16KD for the netlist run, since yosys ships the cell as a black box
//
// Only what the design uses is modelled: both ports of one width (9, 18, or
// 36 as write port A and read port B), the output register only in the
// 36-bit form, and no chip select decode. Any other setting stops the run at
// time zero, so an unmodelled mode is never simulated as something else.
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // pins as buses
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;
    wire        clock_a   = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire        clock_b   = (CLKBMUX == "INV") ? !CLKB : CLKB;

    reg  [17:0] data_out_a = 18'd0;
    reg  [17:0] data_out_b = 18'd0;

    // Output register of the 36-bit form. Every read pin of that form is on
    // port B, so OCEB loads both halves, as nextpnr's lowering of a PDPW16KD
    // (OCER on OCEB, REGMODE on both halves) implies.
    localparam REGISTERED = REGMODE_A == "OUTREG" && REGMODE_B == "OUTREG";

    reg  [17:0] registered_a = 18'd0;
    reg  [17:0] registered_b = 18'd0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGISTERED ? registered_a : data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGISTERED ? registered_b : data_out_b;

    // Storage in 9-bit units. A 9-bit port addresses a unit with ADx[13:3],
    // an 18-bit port two units with ADx[13:4] and byte enables ADx[1:0], and
    // the 36-bit pair four units with ADx[13:5] and byte enables ADA[3:0].
    reg [8:0] unit [0:2047];

    localparam [20479:0] INITIAL_WORDS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // Each INITVAL holds sixteen 18-bit words in 20-bit slots.
    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1)
            {unit[2 * word + 1], unit[2 * word]} = INITIAL_WORDS[20 * word +: 18];

    // modes this model covers
    localparam WIDE = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;
    localparam WIDTHS_OK = WIDE || (DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18));
    localparam MODES_OK = ((REGMODE_A == "NOREG" && REGMODE_B == "NOREG") || (WIDE && REGISTERED))
                          && CSDECODE_A == "0b000" && CSDECODE_B == "0b000"
                          && (RESETMODE == "SYNC" || RESETMODE == "ASYNC")
                          && (CLKAMUX == "CLKA" || CLKAMUX == "INV") && (CLKBMUX == "CLKB" || CLKBMUX == "INV");

    initial
        if (!WIDTHS_OK || !MODES_OK)
            $fatal(1, "DP16KD model: widths %0d/%0d, REGMODE %0s/%0s, CSDECODE %0s/%0s, RESETMODE %0s not modelled",
                   DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, CSDECODE_A, CSDECODE_B, RESETMODE);

    // 9 or 18 bits of one port at an address
    function [17:0] read_units(input [13:0] address, input integer width);
        if (width == 9)
            read_units = {9'd0, unit[address[13:3]]};
        else
            read_units = {unit[{address[13:4], 1'b1}], unit[{address[13:4], 1'b0}]};
    endfunction

    // What a writing port shows, by its write mode. An 18-bit port's byte
    // enables are ADx[1:0].
    function [17:0] written_view(input [13:0] address, input [17:0] data, input integer width,
                                 input [17:0] old, input writethrough, input read_before);
        if (writethrough)
            written_view = width == 9 ? {9'd0, data[8:0]}
                         : {address[1] ? data[17:9] : old[17:9], address[0] ? data[8:0] : old[8:0]};
        else if (read_before)
            written_view = old;
        else
            written_view = 18'd0;
    endfunction

    // Output resets clear the read latch, synchronously whatever the clock
    // enable, or at once in ASYNC mode.
    wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

    generate
        if (WIDE) begin : wide
            always @(posedge clock_a or posedge async_reset_a)
                if (async_reset_a || RSTA) begin
                    if (WEA && CEA && select_a)
                        $error("DP16KD model: write with its port in reset");
                end else if (CEA && select_a && WEA) begin
                    if (ADA0) unit[{address_a[13:5], 2'd0}] <= data_in_a[8:0];
                    if (ADA1) unit[{address_a[13:5], 2'd1}] <= data_in_a[17:9];
                    if (ADA2) unit[{address_a[13:5], 2'd2}] <= data_in_b[8:0];
                    if (ADA3) unit[{address_a[13:5], 2'd3}] <= data_in_b[17:9];
                end

            always @(posedge clock_b or posedge async_reset_b)
                if (async_reset_b || RSTB) begin
                    data_out_a <= 18'd0;
                    data_out_b <= 18'd0;
                end else if (CEB && select_b) begin
                    if (WEB)
                        $error("DP16KD model: write on the read port of a 36-bit pair");
                    data_out_a <= {unit[{address_b[13:5], 2'd1}], unit[{address_b[13:5], 2'd0}]};
                    data_out_b <= {unit[{address_b[13:5], 2'd3}], unit[{address_b[13:5], 2'd2}]};
                end

            // the output register takes the read latch as it was before the edge
            always @(posedge clock_b or posedge async_reset_b)
                if (async_reset_b || RSTB) begin
                    registered_a <= 18'd0;
                    registered_b <= 18'd0;
                end else if (OCEB) begin
                    registered_a <= data_out_a;
                    registered_b <= data_out_b;
                end
        end else begin : narrow
            always @(posedge clock_a or posedge async_reset_a)
                if (async_reset_a || RSTA) begin
                    data_out_a <= 18'd0;
                    if (WEA && CEA && select_a)
                        $error("DP16KD model: write with its port in reset");
                end else if (CEA && select_a) begin
                    if (WEA) begin
                        if (DATA_WIDTH_A == 9) begin
                            unit[address_a[13:3]] <= data_in_a[8:0];
                        end else begin
                            if (ADA0) unit[{address_a[13:4], 1'b0}] <= data_in_a[8:0];
                            if (ADA1) unit[{address_a[13:4], 1'b1}] <= data_in_a[17:9];
                        end
                        if (WRITEMODE_A != "NORMAL")
                            data_out_a <= written_view(address_a, data_in_a, DATA_WIDTH_A, read_units(address_a, DATA_WIDTH_A),
                                                       WRITEMODE_A == "WRITETHROUGH", WRITEMODE_A == "READBEFOREWRITE");
                    end else begin
                        data_out_a <= read_units(address_a, DATA_WIDTH_A);
                    end
                end

            always @(posedge clock_b or posedge async_reset_b)
                if (async_reset_b || RSTB) begin
                    data_out_b <= 18'd0;
                    if (WEB && CEB && select_b)
                        $error("DP16KD model: write with its port in reset");
                end else if (CEB && select_b) begin
                    if (WEB) begin
                        if (DATA_WIDTH_B == 9) begin
                            unit[address_b[13:3]] <= data_in_b[8:0];
                        end else begin
                            if (ADB0) unit[{address_b[13:4], 1'b0}] <= data_in_b[8:0];
                            if (ADB1) unit[{address_b[13:4], 1'b1}] <= data_in_b[17:9];
                        end
                        if (WRITEMODE_B != "NORMAL")
                            data_out_b <= written_view(address_b, data_in_b, DATA_WIDTH_B, read_units(address_b, DATA_WIDTH_B),
                                                       WRITEMODE_B == "WRITETHROUGH", WRITEMODE_B == "READBEFOREWRITE");
                    end else begin
                        data_out_b <= read_units(address_b, DATA_WIDTH_B);
                    end
                end
        end
    endgenerate

endmodule
