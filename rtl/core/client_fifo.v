// Client FIFO, 512 entries of 16 bytes with their flags and byte count
//
// The reader pops a buffer of two entries in flops on the tx side
// (client_buffer), and never the SRAM side directly. The buffer asks the SRAM
// side for entries by a request that is registered at both ends, so an entry
// comes back three cycles after it is asked for, and no path from the
// reader's pop decision reaches the block RAMs in the same cycle. The SRAM
// side's head register is the output register of its block RAMs, so the
// words leave them 0.8 ns after the clock for the landing register.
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

    wire local_reset;

    reset_branch branch (
        .clock      (read_clock),
        .root_reset (read_reset),
        .local_reset(local_reset)
    );

    // SRAM side

    wire         request;
    reg          request_at_fifo;
    wire [143:0] fifo_data;
    wire         fifo_valid;
    wire [9:0]   fifo_fill;
    reg  [9:0]   fifo_fill_held;

    async_fifo #(
        .WIDTH       (144),
        .DEPTH_LOG2  (9),
        .MEMORY      ("sram"),
        .HEAD_IN_SRAM(1)
    ) fifo (
        .write_clock (write_clock),
        .write_reset (write_reset),
        .write_enable(write_enable),
        .write_data  (write_data),
        .write_ready (write_ready),
        .write_fill  (write_fill),
        .read_clock  (read_clock),
        .read_reset  (read_reset),
        .read_enable (request_at_fifo),
        .read_data   (fifo_data),
        .read_valid  (fifo_valid),
        .read_fill   (fifo_fill)
    );

    // Kept, so that synthesis never merges it with its twin in the buffer.
    (* keep *)
    always @(posedge read_clock or posedge local_reset) begin
        if (local_reset)
            request_at_fifo <= 1'b0;
        else
            request_at_fifo <= request;
    end

    always @(posedge read_clock or posedge local_reset) begin
        if (local_reset)
            fifo_fill_held <= 10'd0;
        else
            fifo_fill_held <= fifo_fill;
    end

    // Tx side

    client_buffer buffer (
        .read_clock     (read_clock),
        .read_reset     (read_reset),
        .write_reset    (write_reset),
        .request        (request),
        .request_at_fifo(request_at_fifo),
        .fifo_valid     (fifo_valid),
        .fifo_data      (fifo_data),
        .fifo_fill      (fifo_fill_held),
        .read_enable    (read_enable),
        .read_data      (read_data),
        .read_valid     (read_valid),
        .read_fill      (read_fill)
    );

endmodule
