// Client FIFO, 512 entries of 16 bytes and 16 flag bits
module client_fifo (
    input  wire         write_clock,
    input  wire         write_reset,
    input  wire         write_enable,
    input  wire [143:0] write_data,
    output wire         write_ready,
    output wire [9:0]   write_fill,

    input  wire         read_clock,
    input  wire         read_reset,
    input  wire         read_enable,
    output wire [143:0] read_data,
    output wire         read_valid,
    output wire [9:0]   read_fill
);

    async_fifo #(
        .WIDTH     (144),
        .DEPTH_LOG2(9),
        .MEMORY    ("sram")
    ) fifo (
        .write_clock (write_clock),
        .write_reset (write_reset),
        .write_enable(write_enable),
        .write_data  (write_data),
        .write_ready (write_ready),
        .write_fill  (write_fill),
        .read_clock  (read_clock),
        .read_reset  (read_reset),
        .read_enable (read_enable),
        .read_data   (read_data),
        .read_valid  (read_valid),
        .read_fill   (read_fill)
    );

endmodule
