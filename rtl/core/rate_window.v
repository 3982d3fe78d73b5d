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
    // its first Cn over the nominal window, then publishes the sums so far
    // after 1, 2, 4 and 8 frames, scaled up to 16 frames, then whole windows.
    // A slow client's Cn changes by one from frame to frame, so a single
    // frame can be far off its rate, and the FIFO would overflow long before
    // a whole window at a fast one. Later windows are never partial, because
    // a few frames read around a reader stop are several percent off the
    // member rate.
    wire        power_of_two = frames == 5'd1 || frames == 5'd2 || frames == 5'd4 || frames == 5'd8;
    reg  [17:0] scaled_cn_sum;
    reg  [17:0] scaled_cycles;

    // Over k frames the Cn sum is below k * 2^14, so 16 / k times it fits.
    always @(*) begin
        case (frames)
            5'd1: begin
                scaled_cn_sum = {cn_count[13:0], 4'd0};
                scaled_cycles = (|cycle_count[17:14]) ? 18'h3FFFF : {cycle_count[13:0], 4'd0};
            end
            5'd2: begin
                scaled_cn_sum = {cn_count[14:0], 3'd0};
                scaled_cycles = (|cycle_count[17:15]) ? 18'h3FFFF : {cycle_count[14:0], 3'd0};
            end
            5'd4: begin
                scaled_cn_sum = {cn_count[15:0], 2'd0};
                scaled_cycles = (|cycle_count[17:16]) ? 18'h3FFFF : {cycle_count[15:0], 2'd0};
            end
            default: begin
                scaled_cn_sum = {cn_count[16:0], 1'b0};
                scaled_cycles = cycle_count[17] ? 18'h3FFFF : {cycle_count[16:0], 1'b0};
            end
        endcase
    end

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
                if (power_of_two && first_window) begin
                    cn_sum  <= scaled_cn_sum;
                    cycles  <= scaled_cycles;
                end
            end
        end else begin
            cycle_count  <= cycle_next;
        end
    end

endmodule
