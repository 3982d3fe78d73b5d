// Gray-pointer crossing FIFO with first-word fall-through
//
// Each side takes its own copy of its domain reset and closes while that or
// the other side's copy, seen through two flops, is asserted, clearing its
// pointer and its copy of the other pointer. A side opens only once it has
// seen the other side's closed flag fall, so a reset of either domain alone
// empties the FIFO as a unit. With MEMORY "sram" the words sit in SRAM
// wrappers, the next word waits in the wrapper's read register and the head
// word in a head register. OUTPUT_REGISTER puts one more register between
// the two, for a block RAM that may be placed far from the reader.
// HEAD_IN_SRAM makes the head register the output register of the SRAM
// macro itself, in the 512-word form without OUTPUT_REGISTER.
module async_fifo #(
    parameter WIDTH           = 8,
    parameter DEPTH_LOG2      = 4,
    parameter MEMORY          = "registers",
    parameter OUTPUT_REGISTER = 0,
    parameter HEAD_IN_SRAM    = 0
) (
    input  wire                  write_clock,
    input  wire                  write_reset,
    input  wire                  write_enable,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  write_ready,
    output wire [DEPTH_LOG2:0]   write_fill,

    input  wire                  read_clock,
    input  wire                  read_reset,
    input  wire                  read_enable,
    output wire [WIDTH-1:0]      read_data,
    output wire                  read_valid,
    output wire [DEPTH_LOG2:0]   read_fill
);

    localparam DEPTH        = 1 << DEPTH_LOG2;
    localparam POINTER_BITS = DEPTH_LOG2 + 1;
    localparam USE_SRAM     = (MEMORY == "sram") && (DEPTH_LOG2 <= 11);
    localparam SRAM_HEAD    = USE_SRAM && (HEAD_IN_SRAM != 0) && (DEPTH_LOG2 <= 9) && (OUTPUT_REGISTER == 0);

    function [POINTER_BITS-1:0] to_gray;
        input [POINTER_BITS-1:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [POINTER_BITS-1:0] from_gray;
        input [POINTER_BITS-1:0] value;
        integer i;
        begin
            from_gray[POINTER_BITS-1] = value[POINTER_BITS-1];
            for (i = POINTER_BITS - 2; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ value[i];
        end
    endfunction

    // Local resets

    // Each side's copy also feeds the other side's synchronizer.
    wire write_local_reset;
    wire read_local_reset;

    reset_branch write_branch (
        .clock      (write_clock),
        .root_reset (write_reset),
        .local_reset(write_local_reset)
    );

    reset_branch read_branch (
        .clock      (read_clock),
        .root_reset (read_reset),
        .local_reset(read_local_reset)
    );

    // Reset handshake, write side

    // The open flag samples the synchronizers' first stage beside their
    // second, so it changes on the same edge as their output would have
    // closed the side, and write_ready and read_valid start at flops.
    reg read_reset_meta;
    reg read_closed_meta;
    reg read_reset_at_write;
    reg write_open;
    reg write_closed;
    reg read_closed;

    always @(posedge write_clock or posedge write_local_reset) begin
        if (write_local_reset) begin
            read_reset_meta      <= 1'b1;
            read_closed_meta     <= 1'b1;
            read_reset_at_write  <= 1'b1;
            write_open           <= 1'b0;
            write_closed         <= 1'b1;
        end else begin
            read_reset_meta      <= read_local_reset;
            read_closed_meta     <= read_closed;
            read_reset_at_write  <= read_reset_meta;
            write_open           <= ~read_reset_meta & ~read_closed_meta;
            write_closed         <= read_reset_at_write;
        end
    end

    // Reset handshake, read side

    reg write_reset_meta;
    reg write_closed_meta;
    reg write_reset_at_read;
    reg read_open;

    always @(posedge read_clock or posedge read_local_reset) begin
        if (read_local_reset) begin
            write_reset_meta     <= 1'b1;
            write_closed_meta    <= 1'b1;
            write_reset_at_read  <= 1'b1;
            read_open            <= 1'b0;
            read_closed          <= 1'b1;
        end else begin
            write_reset_meta     <= write_local_reset;
            write_closed_meta    <= write_closed;
            write_reset_at_read  <= write_reset_meta;
            read_open            <= ~write_reset_meta & ~write_closed_meta;
            read_closed          <= write_reset_at_read;
        end
    end

    // Write pointer

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] write_gray;
    reg  [POINTER_BITS-1:0] read_gray_meta;
    reg  [POINTER_BITS-1:0] read_gray_at_write;
    reg  [POINTER_BITS-1:0] read_gray_delayed;
    reg  [POINTER_BITS-1:0] write_count;
    wire [POINTER_BITS-1:0] read_gray;

    // Both outcomes of a push are summed from flops and push only selects,
    // because push waits for the full test on write_count.
    wire                    push                   = write_enable & write_ready;
    wire [POINTER_BITS-1:0] read_pointer_at_write  = from_gray(read_gray_delayed);
    wire [POINTER_BITS-1:0] write_pointer_advanced = write_pointer + 1'b1;
    wire [POINTER_BITS-1:0] write_pointer_next     = push ? write_pointer_advanced : write_pointer;
    wire [POINTER_BITS-1:0] write_count_next       = push ? write_pointer_advanced - read_pointer_at_write
                                                          : write_pointer - read_pointer_at_write;

    always @(posedge write_clock or posedge write_local_reset) begin
        if (write_local_reset) begin
            write_pointer      <= {POINTER_BITS{1'b0}};
            write_gray         <= {POINTER_BITS{1'b0}};
            read_gray_meta     <= {POINTER_BITS{1'b0}};
            read_gray_at_write <= {POINTER_BITS{1'b0}};
            read_gray_delayed  <= {POINTER_BITS{1'b0}};
            write_count        <= {POINTER_BITS{1'b0}};
        end else if (read_reset_at_write) begin
            write_pointer      <= {POINTER_BITS{1'b0}};
            write_gray         <= {POINTER_BITS{1'b0}};
            read_gray_meta     <= {POINTER_BITS{1'b0}};
            read_gray_at_write <= {POINTER_BITS{1'b0}};
            read_gray_delayed  <= {POINTER_BITS{1'b0}};
            write_count        <= {POINTER_BITS{1'b0}};
        end else begin
            write_pointer      <= write_pointer_next;
            write_gray         <= to_gray(write_pointer_next);
            read_gray_meta     <= read_gray;
            read_gray_at_write <= read_gray_meta;
            read_gray_delayed  <= read_gray_at_write;
            write_count        <= write_count_next;
        end
    end

    // The count is taken two flops after the synchronizer, one more than the
    // pointer needs. A pointer cleared by the other side's reset then reaches
    // the flags no earlier than that reset closes this side, even when the
    // reset is caught two edges after the pointer.
    assign write_ready = write_open & (write_count != DEPTH[POINTER_BITS-1:0]);
    assign write_fill  = write_count;

    // Read pointer

    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS-1:0] write_gray_meta;
    reg  [POINTER_BITS-1:0] write_gray_at_read;
    reg  [POINTER_BITS-1:0] write_gray_delayed;
    reg  [POINTER_BITS-1:0] stored_count;
    reg                     stored_any;
    wire                    fetch;

    // Both outcomes of a fetch are summed from flops and fetch only selects,
    // because it arrives late from the reader's pop decision. The empty test
    // compares the write side's Gray pointer with the Gray form of the read
    // pointer (read_gray_register), so it waits for neither the Gray decode
    // nor the subtraction. The count takes the decoded pointer a cycle later,
    // which can only make it short, since the reader never passes a pointer
    // it has seen.
    reg  [POINTER_BITS-1:0] read_gray_register;
    reg  [POINTER_BITS-1:0] write_pointer_at_read;
    wire [POINTER_BITS-1:0] read_pointer_advanced = read_pointer + 1'b1;
    wire [POINTER_BITS-1:0] read_pointer_next     = fetch ? read_pointer_advanced : read_pointer;
    wire [POINTER_BITS-1:0] stored_count_next     = fetch ? write_pointer_at_read - read_pointer_advanced
                                                          : write_pointer_at_read - read_pointer;
    wire                    any_after_fetch       = write_gray_delayed != to_gray(read_pointer_advanced);
    wire                    any_without_fetch     = write_gray_delayed != read_gray_register;

    always @(posedge read_clock or posedge read_local_reset) begin
        if (read_local_reset) begin
            read_pointer          <= {POINTER_BITS{1'b0}};
            write_gray_meta       <= {POINTER_BITS{1'b0}};
            write_gray_at_read    <= {POINTER_BITS{1'b0}};
            write_gray_delayed    <= {POINTER_BITS{1'b0}};
            write_pointer_at_read <= {POINTER_BITS{1'b0}};
            stored_count          <= {POINTER_BITS{1'b0}};
            stored_any            <= 1'b0;
        end else if (write_reset_at_read) begin
            read_pointer          <= {POINTER_BITS{1'b0}};
            write_gray_meta       <= {POINTER_BITS{1'b0}};
            write_gray_at_read    <= {POINTER_BITS{1'b0}};
            write_gray_delayed    <= {POINTER_BITS{1'b0}};
            write_pointer_at_read <= {POINTER_BITS{1'b0}};
            stored_count          <= {POINTER_BITS{1'b0}};
            stored_any            <= 1'b0;
        end else begin
            read_pointer          <= read_pointer_next;
            write_gray_meta       <= write_gray;
            write_gray_at_read    <= write_gray_meta;
            write_gray_delayed    <= write_gray_at_read;
            write_pointer_at_read <= from_gray(write_gray_delayed);
            stored_count          <= stored_count_next;
            stored_any            <= fetch ? any_after_fetch : any_without_fetch;
        end
    end

    always @(posedge read_clock or posedge read_local_reset) begin
        if (read_local_reset)
            read_gray_register <= {POINTER_BITS{1'b0}};
        else if (write_reset_at_read)
            read_gray_register <= {POINTER_BITS{1'b0}};
        else
            read_gray_register <= to_gray(read_pointer_next);
    end

    assign read_gray = read_gray_register;

    // Storage

    wire [DEPTH_LOG2-1:0] write_address = write_pointer[DEPTH_LOG2-1:0];
    wire [DEPTH_LOG2-1:0] read_address  = read_pointer[DEPTH_LOG2-1:0];
    wire                  pop           = read_enable & read_valid;

    generate
        if (USE_SRAM) begin : sram_storage
            localparam SLICE_WIDTH = (DEPTH_LOG2 <= 9) ? 36 : 9;
            localparam SLICES      = (WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
            localparam PAD         = SLICES * SLICE_WIDTH - WIDTH;
            localparam ADDRESS_PAD = ((DEPTH_LOG2 <= 9) ? 9 : 11) - DEPTH_LOG2;

            wire [SLICES*SLICE_WIDTH-1:0] slice_write_data;
            // padding bits of the last slice are never read
            /* verilator lint_off UNUSEDSIGNAL */
            wire [SLICES*SLICE_WIDTH-1:0] slice_read_data;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [DEPTH_LOG2+ADDRESS_PAD-1:0] slice_write_address;
            wire [DEPTH_LOG2+ADDRESS_PAD-1:0] slice_read_address;

            if (PAD > 0) begin : data_pad
                assign slice_write_data = {{PAD{1'b0}}, write_data};
            end else begin : data_exact
                assign slice_write_data = write_data;
            end

            if (ADDRESS_PAD > 0) begin : address_pad
                assign slice_write_address = {{ADDRESS_PAD{1'b0}}, write_address};
                assign slice_read_address  = {{ADDRESS_PAD{1'b0}}, read_address};
            end else begin : address_exact
                assign slice_write_address = write_address;
                assign slice_read_address  = read_address;
            end

            // Prefetch and head registers
            // The head word is held in flops or in the macro's output register,
            // so the reader's pop decision never waits for the read register's
            // clock to output. The word behind it waits in the read register,
            // so the reader can still pop every cycle.
            reg              prefetch_valid;
            reg              head_valid;
            wire [WIDTH-1:0] head_data;
            wire             staged_load;
            wire             staged_valid;
            // not read when the head is in the macro
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WIDTH-1:0] staged_data;
            /* verilator lint_on UNUSEDSIGNAL */
            wire             output_held;

            wire head_load = staged_valid & (~head_valid | pop);

            assign fetch = stored_any & (~prefetch_valid | staged_load);

            always @(posedge read_clock or posedge read_local_reset) begin
                if (read_local_reset) begin
                    prefetch_valid <= 1'b0;
                    head_valid     <= 1'b0;
                end else if (write_reset_at_read) begin
                    prefetch_valid <= 1'b0;
                    head_valid     <= 1'b0;
                end else begin
                    prefetch_valid <= fetch | (prefetch_valid & ~staged_load);
                    head_valid     <= head_load | (head_valid & ~pop);
                end
            end

            // Head register
            // In the macro, it loads on head_load from the read register,
            // exactly as the fabric head does, so the FIFO's ports behave the
            // same in both forms.
            if (SRAM_HEAD) begin : macro_head
                assign head_data = slice_read_data[WIDTH-1:0];
            end else begin : fabric_head
                reg [WIDTH-1:0] head_word;

                always @(posedge read_clock) begin
                    if (head_load)
                        head_word <= staged_data;
                end

                assign head_data = head_word;
            end

            // Output register
            // It takes the SRAM's read data and feeds nothing but the head
            // register, so it can sit beside the block RAM and leave the
            // whole next cycle for the route to the head.
            if (OUTPUT_REGISTER != 0) begin : output_stage
                reg             output_valid;
                reg [WIDTH-1:0] output_data;

                assign staged_load  = prefetch_valid & (~output_valid | head_load);
                assign staged_valid = output_valid;
                assign staged_data  = output_data;
                assign output_held  = output_valid;

                always @(posedge read_clock or posedge read_local_reset) begin
                    if (read_local_reset)
                        output_valid <= 1'b0;
                    else if (write_reset_at_read)
                        output_valid <= 1'b0;
                    else
                        output_valid <= staged_load | (output_valid & ~head_load);
                end

                always @(posedge read_clock) begin
                    if (staged_load)
                        output_data <= slice_read_data[WIDTH-1:0];
                end
            end else begin : direct
                assign staged_load  = head_load;
                assign staged_valid = prefetch_valid;
                assign staged_data  = slice_read_data[WIDTH-1:0];
                assign output_held  = 1'b0;
            end

            genvar s;
            for (s = 0; s < SLICES; s = s + 1) begin : slice
                if (SRAM_HEAD) begin : registered
                    sram_512x36_pipelined ram (
                        .write_clock  (write_clock),
                        .write_enable (push),
                        .write_address(slice_write_address),
                        .write_data   (slice_write_data[36*s +: 36]),
                        .read_clock   (read_clock),
                        .read_enable  (fetch),
                        .read_address (slice_read_address),
                        .output_enable(head_load),
                        .read_data    (slice_read_data[36*s +: 36])
                    );
                end else if (DEPTH_LOG2 <= 9) begin : wide
                    sram_512x36 ram (
                        .write_clock  (write_clock),
                        .write_enable (push),
                        .write_address(slice_write_address),
                        .write_data   (slice_write_data[36*s +: 36]),
                        .read_clock   (read_clock),
                        .read_enable  (fetch),
                        .read_address (slice_read_address),
                        .read_data    (slice_read_data[36*s +: 36])
                    );
                end else begin : deep
                    sram_2kx9 ram (
                        .write_clock  (write_clock),
                        .write_enable (push),
                        .write_address(slice_write_address),
                        .write_data   (slice_write_data[9*s +: 9]),
                        .read_clock   (read_clock),
                        .read_enable  (fetch),
                        .read_address (slice_read_address),
                        .read_data    (slice_read_data[9*s +: 9])
                    );
                end
            end

            assign read_data  = head_data;
            assign read_valid = read_open & head_valid;
            assign read_fill  = stored_count + {{DEPTH_LOG2{1'b0}}, prefetch_valid} +
                                {{DEPTH_LOG2{1'b0}}, output_held} +
                                {{DEPTH_LOG2{1'b0}}, head_valid};

        end else begin : register_storage
            reg [WIDTH-1:0] storage [0:DEPTH-1];

            always @(posedge write_clock) begin
                if (push)
                    storage[write_address] <= write_data;
            end

            assign fetch      = pop;
            assign read_data  = storage[read_address];
            assign read_valid = read_open & stored_any;
            assign read_fill  = stored_count;
        end
    endgenerate

endmodule
