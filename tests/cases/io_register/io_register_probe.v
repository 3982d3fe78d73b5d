// Probe of the I/O register check: one input and one output with their
// registers in the I/O cells, or with PLANT_FABRIC_REGISTER the output
// register in the fabric
module io_register_probe (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    wire captured;

    IFS1P3DX in_cell (
        .D    (data_in),
        .SP   (1'b1),
        .SCLK (clock),
        .CD   (1'b0),
        .Q    (captured)
    );

`ifdef PLANT_FABRIC_REGISTER
    reg fabric_out;

    always @(posedge clock)
        fabric_out <= !captured;

    assign data_out = fabric_out;
`else
    OFS1P3DX out_cell (
        .D    (!captured),
        .SP   (1'b1),
        .SCLK (clock),
        .CD   (1'b0),
        .Q    (data_out)
    );
`endif

endmodule
