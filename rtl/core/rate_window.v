// Cn sum and core cycles over windows of 16 group frames
module rate_window #(
    parameter FRAME_COLUMNS = 256
) (
    input  wire        core_clock,
    input  wire        core_reset,

    input  wire        frame_start,
    input  wire [13:0] frame_cn,
    input  wire        group_live,

    output reg  [17:0] cn_sum,
    output reg  [17:0] cycles
);

    // Core cycles of 16 frames at the nominal member rate: 1,025 byte times
    // at 45 MB/s per frame (one fill byte) and 50 MHz in the core.
    localparam integer NOMINAL_CYCLES = (160 * (4 * FRAME_COLUMNS + 1)) / 9;

    reg        running;
    reg        first_window;
    reg [4:0]  frames;
    reg [17:0] cycle_count;
    reg [17:0] cn_count;

    wire [17:0] cycle_next = (&cycle_count) ? cycle_count : cycle_count + 18'd1;

    // A new live period has no measured rate yet, so it starts from 16 times
    // its first Cn over the nominal window, then 16 times its first frame,
    // then whole windows. The FIFO would overflow long before a whole window.
    // Only the first window takes the single frame, because one frame read
    // around a reader stop is several percent off the member rate.
    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            running      <= 1'b0;
            first_window <= 1'b0;
            frames       <= 5'd0;
            cycle_count  <= 18'd0;
            cn_count     <= 18'd0;
            cn_sum       <= 18'd0;
            cycles       <= 18'd0;
        end else if (!group_live) begin
            running      <= 1'b0;
        end else if (frame_start) begin
            if (!running || frames == 5'd16) begin
                running      <= 1'b1;
                first_window <= !running;
                frames       <= 5'd1;
                cycle_count  <= 18'd1;
                cn_count     <= {4'd0, frame_cn};
                if (!running) begin
                    cn_sum  <= {frame_cn, 4'd0};
                    cycles  <= NOMINAL_CYCLES[17:0];
                end else begin
                    cn_sum  <= cn_count;
                    cycles  <= cycle_count;
                end
            end else begin
                frames       <= frames + 5'd1;
                cycle_count  <= cycle_next;
                cn_count     <= cn_count + {4'd0, frame_cn};
                if (frames == 5'd1 && first_window) begin
                    cn_sum  <= {cn_count[13:0], 4'd0};
                    cycles  <= (|cycle_count[17:14]) ? 18'h3FFFF : {cycle_count[13:0], 4'd0};
                end
            end
        end else begin
            cycle_count  <= cycle_next;
        end
    end

endmodule
