// 512 x 36 simple dual-port SRAM macro, registered read data
//
// Read data appears one read clock after read_enable and holds until the
// next read. A read of the address being written in the same cycle returns
// undefined data, so callers keep a gap between the two.
module sram_512x36 (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [35:0] write_data,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [35:0] read_data
);

    // Callers never read a word in the cycle it is written, so yosys maps
    // the block RAM without an old-word bypass in fabric.
    (* no_rw_check *)
    reg [35:0] storage [0:511];
    reg [35:0] read_word;

    always @(posedge write_clock) begin
        if (write_enable)
            storage[write_address] <= write_data;
    end

    always @(posedge read_clock) begin
        if (read_enable)
            read_word <= storage[read_address];
    end

`ifdef SYNTHESIS
    assign read_data = read_word;
`else
    // Collision check
    // Each port notes the time and address of its own edge and compares them
    // with the other port's, so the check does not depend on which block runs
    // first. With two clocks only edges at the same instant are compared,
    // since the model knows nothing of the macro's setup window.
    realtime   write_time;
    realtime   read_time;
    realtime   read_word_time;
    realtime   late_collision_time;
    reg [8:0]  write_address_seen;
    reg [8:0]  read_address_seen;
    reg        read_collided;

    initial begin
        write_time          = -1.0;
        read_time           = -1.0;
        read_word_time      = -2.0;
        late_collision_time = -1.0;
        read_collided       = 1'b0;
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge write_clock) begin
        if (write_enable) begin
            write_time         = $realtime;
            write_address_seen = write_address;
            if (read_time == $realtime && read_address_seen == write_address) begin
                late_collision_time <= $realtime;
                $error("sram_512x36 %m: read of address %0d meets its write at %0t",
                       write_address, $time);
            end
        end
    end

    always @(posedge read_clock) begin
        if (read_enable) begin
            read_time         = $realtime;
            read_address_seen = read_address;
            read_word_time    <= $realtime;
            read_collided     <= write_time == $realtime && write_address_seen == read_address;
            if (write_time == $realtime && write_address_seen == read_address)
                $error("sram_512x36 %m: read of address %0d meets its write at %0t",
                       read_address, $time);
        end
    end
    /* verilator lint_on BLKSEQ */

    assign read_data = (read_collided || late_collision_time == read_word_time) ? 36'bx : read_word;
`endif

endmodule
