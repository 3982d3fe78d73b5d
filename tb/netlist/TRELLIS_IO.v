// Testbench model of the ECP5 TRELLIS_IO pad for the netlist run
//
// The yosys model tests T for z, which a Verilator build rejects on a pad
// that reaches a top-level port. This one drives B while T is low, as the
// yosys model does for a connected T. It is read before the yosys models,
// so the yosys definition is dropped as a duplicate (MODDUP warning).
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else if (DIR == "BIDIR") begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : unknown_pad
            initial $fatal(1, "TRELLIS_IO model: DIR %0s not modelled", DIR);
        end
    endgenerate

endmodule
