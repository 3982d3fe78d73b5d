// Read buffer of a client FIFO, on the tx side next to its transmitter
module client_buffer (
    input  wire         read_clock,
    input  wire         read_reset,
    input  wire         write_reset,

    output reg          request,
    input  wire         request_at_fifo,
    input  wire         fifo_valid,
    input  wire [143:0] fifo_data,
    input  wire [9:0]   fifo_fill,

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

    // A reset of the write side alone empties the SRAM side, so the buffer
    // drops what it holds as well. The synchronized reset rises on the same
    // read clock edge as the SRAM side closes, and it lasts far longer than
    // the three cycles that a request in flight takes to land.
    wire write_side_reset;

    sync_bit #(.RESET_VALUE(1'b1)) write_reset_sync (
        .clock   (read_clock),
        .reset   (local_reset),
        .data_in (write_reset),
        .data_out(write_side_reset)
    );

    // Landing register

    // A request lands as an entry only if the SRAM side had one to give.
    reg          landing_request;
    reg          landing_valid;
    reg  [9:0]   landing_fill;
    reg  [143:0] landing_data;
    reg          request_sent;
    wire         landed = landing_request & landing_valid;

    always @(posedge read_clock or posedge local_reset) begin
        if (local_reset) begin
            landing_request <= 1'b0;
            landing_valid   <= 1'b0;
            landing_fill    <= 10'd0;
        end else begin
            landing_request <= request_at_fifo;
            landing_valid   <= fifo_valid;
            landing_fill    <= write_side_reset ? 10'd0 : fifo_fill;
        end
    end

    always @(posedge read_clock)
        landing_data <= fifo_data;

    // Buffer

    // Two entries in flops, read through a select. A pop only flips the read
    // index and updates the count, so the reader's late pop decision drives a
    // handful of flops and never the enables of 144 data flops.
    reg  [143:0] entry_zero;
    reg  [143:0] entry_one;
    reg          write_index;
    reg  [1:0]   held;
    reg          head_valid;
    reg  [2:0]   read_index;
    wire         pop       = read_enable & head_valid;
    wire [1:0]   held_next = held + {1'b0, landed} - {1'b0, pop};

    always @(posedge read_clock or posedge local_reset) begin
        if (local_reset) begin
            write_index <= 1'b0;
            held        <= 2'd0;
            head_valid  <= 1'b0;
        end else if (write_side_reset) begin
            write_index <= 1'b0;
            held        <= 2'd0;
            head_valid  <= 1'b0;
        end else begin
            write_index <= write_index ^ landed;
            held        <= held_next;
            head_valid  <= held_next != 2'd0;
        end
    end

    // Three copies of the read index: one each for the low and high column
    // bytes, and one for the flag bits, so that the transmitter's head test
    // does not share its select with 64 data bits.
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : index_copy
            (* keep *)
            always @(posedge read_clock or posedge local_reset) begin
                if (local_reset)
                    read_index[copy] <= 1'b0;
                else if (write_side_reset)
                    read_index[copy] <= 1'b0;
                else
                    read_index[copy] <= read_index[copy] ^ pop;
            end
        end
    endgenerate

    // Entry loads

    // The 288 entry flops spread between the SRAM side and the transmitter,
    // so their enables come straight from flops, four kept copies for each
    // entry, decided a cycle ahead from this side's copy of the request.
    // A request that lands is written whether or not it brought an entry.
    // The slot it writes is always free, because the entries held and the
    // requests in flight never add up to more than two.
    wire       write_index_next = write_side_reset ? 1'b0 : write_index ^ landed;
    reg  [3:0] load_zero;
    reg  [3:0] load_one;

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : load_copy
            (* keep *)
            always @(posedge read_clock or posedge local_reset) begin
                if (local_reset) begin
                    load_zero[copy] <= 1'b0;
                    load_one[copy]  <= 1'b0;
                end else begin
                    load_zero[copy] <= request_sent & ~write_index_next;
                    load_one[copy]  <= request_sent & write_index_next;
                end
            end
        end
    endgenerate

    integer quarter;

    always @(posedge read_clock) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            if (load_zero[quarter])
                entry_zero[36*quarter +: 36] <= landing_data[36*quarter +: 36];
            if (load_one[quarter])
                entry_one[36*quarter +: 36] <= landing_data[36*quarter +: 36];
        end
    end

    assign read_data  = {read_index[2] ? entry_one[143:128] : entry_zero[143:128],
                         read_index[1] ? entry_one[127:64]  : entry_zero[127:64],
                         read_index[0] ? entry_one[63:0]    : entry_zero[63:0]};
    assign read_valid = head_valid;

    // Requests

    // Two entries are held or on their way at most, which is what the buffer
    // can take. That covers the four cycles from a pop to its replacement at
    // one pop every second cycle, the fastest a client reads. request_sent is
    // this side's own copy of request_at_fifo, so that neither end of the
    // request waits for a long route.
    wire [2:0] entries_owed = {2'd0, request} + {2'd0, request_sent} + {2'd0, landed} + {1'b0, held};

    (* keep *)
    always @(posedge read_clock or posedge local_reset) begin
        if (local_reset)
            request_sent <= 1'b0;
        else
            request_sent <= request;
    end

    always @(posedge read_clock or posedge local_reset) begin
        if (local_reset)
            request <= 1'b0;
        else
            request <= ~write_side_reset && entries_owed < 3'd2 + {2'd0, pop};
    end

    // Fill

    // The SRAM side's fill is two cycles old when it lands, so it is added
    // to the buffer's count of two cycles before, which gives a count of the
    // same instant. A reset of the write side clears the fill along with the
    // entries, so the reader never sees a fill with nothing behind it.
    reg  [1:0] buffer_count_delayed;
    reg  [1:0] buffer_count_landed;
    reg  [9:0] fill;
    wire [1:0] buffer_count = held + {1'b0, landed};

    always @(posedge read_clock or posedge local_reset) begin
        if (local_reset) begin
            buffer_count_delayed <= 2'd0;
            buffer_count_landed  <= 2'd0;
            fill                 <= 10'd0;
        end else if (write_side_reset) begin
            buffer_count_delayed <= 2'd0;
            buffer_count_landed  <= 2'd0;
            fill                 <= 10'd0;
        end else begin
            buffer_count_delayed <= buffer_count;
            buffer_count_landed  <= buffer_count_delayed;
            fill                 <= landing_fill + {8'd0, buffer_count_landed};
        end
    end

    assign read_fill = fill;

`ifndef SYNTHESIS
    always @(posedge read_clock) begin
        if (!local_reset && landed && held == 2'd2 && !pop)
            $error("client_fifo: entry landed with both entries full");
    end
`endif

endmodule
