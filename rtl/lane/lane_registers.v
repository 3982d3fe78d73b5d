// Lane register block of one side
module lane_registers (
    input  wire         clock,
    input  wire         reset,

    input  wire         local_strobe,
    /* verilator lint_off UNUSEDSIGNAL */
    // every lane register is read-only, so writes only complete
    input  wire         local_write,
    input  wire [31:0]  local_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [11:0]  local_address,
    output reg          local_done,
    output reg  [31:0]  local_read_data,
    output reg          local_error,

    input  wire [7:0]   lane_locked,
    input  wire [23:0]  lane_offset,
    input  wire [255:0] lane_realigns
);

    wire local_reset;

    reset_branch branch (
        .clock      (clock),
        .root_reset (reset),
        .local_reset(local_reset)
    );

    wire [2:0] lane     = local_address[4:2];
    wire [1:0] register = local_address[1:0];
    wire       in_range = (local_address[11:5] == 7'd0) & ~register[1];

    always @(posedge clock or posedge local_reset) begin
        if (local_reset)
            local_done <= 1'b0;
        else
            local_done <= local_strobe;
    end

    always @(posedge clock) begin
        if (local_strobe) begin
            local_error     <= ~in_range;
            local_read_data <= 32'd0;
            if (in_range && register[0])
                local_read_data <= lane_realigns[32*lane +: 32];
            else if (in_range)
                local_read_data <= {25'd0, lane_offset[3*lane +: 3], 3'd0, lane_locked[lane]};
        end
    end

endmodule
