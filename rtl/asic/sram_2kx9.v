// 2K x 9 simple dual-port SRAM macro, registered read data
//
// Read data appears one read clock after read_enable and holds until the
// next read. A read of the address being written in the same cycle returns
// undefined data, so callers keep a gap between the two.
module sram_2kx9 (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [10:0] write_address,
    input  wire [8:0]  write_data,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [10:0] read_address,
    output reg  [8:0]  read_data
);

    reg [8:0] storage [0:2047];

    always @(posedge write_clock) begin
        if (write_enable)
            storage[write_address] <= write_data;
    end

    always @(posedge read_clock) begin
        if (read_enable)
            read_data <= storage[read_address];
    end

endmodule
