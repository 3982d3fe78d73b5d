// Member, group and client registers on the core local bus
//
// Configuration lives here, status comes in from the units, and the event
// counters that no unit keeps for itself are counted here. A read is
// answered two cycles after its strobe, from a registered address, so the
// wide read multiplexer has a whole core cycle.
module core_registers #(
    parameter EXTENDED_BITS = 18
) (
    input  wire                       core_clock,
    input  wire                       core_reset,

    input  wire                       local_strobe,
    input  wire                       local_write,
    input  wire [11:0]                local_address,
    // only the configuration fields are stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]                local_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                        local_done,
    output reg  [31:0]                local_read_data,
    output reg                        local_error,

    // configuration
    output reg  [15:0]                member_provisioned,
    output reg  [31:0]                member_group,
    output reg  [15:0]                peak_clear,
    output reg  [3:0]                 client_enable,
    output reg  [19:0]                client_lane_count,
    output reg  [15:0]                client_first_lane,

    // member status
    input  wire [15:0]                member_in_frame,
    input  wire [15:0]                member_mst_ok,
    input  wire [15:0]                member_active,
    input  wire [63:0]                member_ctrl,
    input  wire [63:0]                member_sq,
    input  wire [15:0]                member_gid,
    input  wire [511:0]               member_fas_errors,
    input  wire [511:0]               member_mfas_errors,
    input  wire [15:0]                member_vcoh_error,
    input  wire [15:0]                member_jc_error,
    input  wire [511:0]               member_parity_errors,
    input  wire [16*EXTENDED_BITS-17:0] member_peak_delay,
    input  wire [127:0]               member_psi,
    input  wire [511:0]               member_oof_events,

    // group status
    input  wire [3:0]                 group_aligned,
    input  wire [3:0]                 group_running,
    input  wire [19:0]                group_active_count,
    input  wire [31:0]                group_drop_cause,
    input  wire [63:0]                group_active,
    input  wire [4*EXTENDED_BITS-1:0] group_skew,
    input  wire [55:0]                group_cn,
    input  wire [3:0]                 group_drop,
    input  wire [3:0]                 group_overflow,
    input  wire [3:0]                 group_resize,
    input  wire [4*EXTENDED_BITS-1:0] group_latency,

    // client status
    input  wire [127:0]               client_bytes,
    input  wire [127:0]               client_overflows
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    localparam PEAK_BITS = EXTENDED_BITS - 1;

    integer i;

    // Event counters
    reg [511:0] vcoh_errors;
    reg [511:0] jc_errors;
    reg [127:0] group_drops;
    reg [127:0] group_overflows;
    reg [127:0] group_resizes;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            vcoh_errors     <= 512'd0;
            jc_errors       <= 512'd0;
            group_drops     <= 128'd0;
            group_overflows <= 128'd0;
            group_resizes   <= 128'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                if (member_vcoh_error[i])
                    vcoh_errors[32*i +: 32] <= vcoh_errors[32*i +: 32] + 1'b1;
                if (member_jc_error[i])
                    jc_errors[32*i +: 32] <= jc_errors[32*i +: 32] + 1'b1;
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (group_drop[i])
                    group_drops[32*i +: 32] <= group_drops[32*i +: 32] + 1'b1;
                if (group_overflow[i])
                    group_overflows[32*i +: 32] <= group_overflows[32*i +: 32] + 1'b1;
                if (group_resize[i])
                    group_resizes[32*i +: 32] <= group_resizes[32*i +: 32] + 1'b1;
            end
        end
    end

    // Address decode
    wire [3:0] index    = local_address[7:4];
    wire [3:0] register = local_address[3:0];
    wire       member_space = (local_address[11:8] == 4'h0);
    wire       group_space  = (local_address[11:6] == 6'b0001_00);
    wire       client_space = (local_address[11:6] == 6'b0010_00);

    // Configuration writes
    wire write = local_strobe & local_write;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            member_provisioned <= 16'd0;
            member_group       <= 32'd0;
            peak_clear         <= 16'd0;
            client_enable      <= 4'd0;
            client_lane_count  <= 20'd0;
            client_first_lane  <= 16'd0;
        end else begin
            peak_clear <= 16'd0;
            if (write && member_space && register == 4'd0) begin
                member_provisioned[index]  <= local_write_data[8];
                member_group[2*index +: 2] <= local_write_data[1:0];
            end
            if (write && member_space && register == 4'd7)
                peak_clear[index] <= 1'b1;
            if (write && client_space && register == 4'd0) begin
                client_enable[index[1:0]]         <= local_write_data[31];
                client_lane_count[5*index[1:0] +: 5] <= local_write_data[12:8];
                client_first_lane[4*index[1:0] +: 4] <= local_write_data[3:0];
            end
        end
    end

    // Read, one cycle to latch the address and one for the multiplexer
    reg        read_pending;
    reg        read_member;
    reg        read_group;
    reg [3:0]  read_index;
    reg [3:0]  read_register;
    reg        read_error;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            read_pending <= 1'b0;
            local_done   <= 1'b0;
        end else begin
            read_pending <= local_strobe;
            local_done   <= read_pending;
        end
    end

    always @(posedge core_clock) begin
        if (local_strobe) begin
            read_member   <= member_space;
            read_group    <= group_space;
            read_index    <= index;
            read_register <= register;
            read_error    <= ~((member_space && register <= 4'd9)
                             || (group_space && register <= 4'd7)
                             || (client_space && register <= 4'd2));
        end
    end

    wire [1:0] group_index = read_index[1:0];
    reg [31:0] member_word;
    reg [31:0] group_word;
    reg [31:0] client_word;

    always @(*) begin
        case (read_register)
            4'd0:    member_word = {23'd0, member_provisioned[read_index], 6'd0, member_group[2*read_index +: 2]};
            4'd1:    member_word = {19'd0, member_gid[read_index], member_sq[4*read_index +: 4],
                                    member_ctrl[4*read_index +: 4], 1'b0, member_active[read_index],
                                    member_mst_ok[read_index], member_in_frame[read_index]};
            4'd2:    member_word = member_fas_errors[32*read_index +: 32];
            4'd3:    member_word = member_mfas_errors[32*read_index +: 32];
            4'd4:    member_word = vcoh_errors[32*read_index +: 32];
            4'd5:    member_word = jc_errors[32*read_index +: 32];
            4'd6:    member_word = member_parity_errors[32*read_index +: 32];
            4'd7:    member_word = {{(32-PEAK_BITS){1'b0}}, member_peak_delay[PEAK_BITS*read_index +: PEAK_BITS]};
            4'd8:    member_word = {24'd0, member_psi[8*read_index +: 8]};
            4'd9:    member_word = member_oof_events[32*read_index +: 32];
            default: member_word = 32'd0;
        endcase
    end

    always @(*) begin
        case (read_register)
            4'd0:    group_word = {8'd0, group_drop_cause[8*group_index +: 8], 7'd0,
                                   group_active_count[5*group_index +: 5], 2'd0,
                                   group_running[group_index], group_aligned[group_index]};
            4'd1:    group_word = {group_active[16*group_index +: 16], group_members(group_index)};
            4'd2:    group_word = {{(32-EXTENDED_BITS){1'b0}}, group_skew[EXTENDED_BITS*group_index +: EXTENDED_BITS]};
            4'd3:    group_word = {18'd0, group_cn[14*group_index +: 14]};
            4'd4:    group_word = group_drops[32*group_index +: 32];
            4'd5:    group_word = group_overflows[32*group_index +: 32];
            4'd6:    group_word = group_resizes[32*group_index +: 32];
            4'd7:    group_word = {{(32-EXTENDED_BITS){1'b0}}, group_latency[EXTENDED_BITS*group_index +: EXTENDED_BITS]};
            default: group_word = 32'd0;
        endcase
    end

    always @(*) begin
        case (read_register)
            4'd0:    client_word = {client_enable[group_index], 18'd0, client_lane_count[5*group_index +: 5],
                                    4'd0, client_first_lane[4*group_index +: 4]};
            4'd1:    client_word = client_bytes[32*group_index +: 32];
            4'd2:    client_word = client_overflows[32*group_index +: 32];
            default: client_word = 32'd0;
        endcase
    end

    function [15:0] group_members;
        input [1:0] group;
        integer m;
        begin
            for (m = 0; m < 16; m = m + 1)
                group_members[m] = member_provisioned[m] && member_group[2*m +: 2] == group;
        end
    endfunction

    always @(posedge core_clock) begin
        if (read_pending) begin
            local_error <= read_error;
            if (read_error)
                local_read_data <= 32'd0;
            else if (read_member)
                local_read_data <= member_word;
            else if (read_group)
                local_read_data <= group_word;
            else
                local_read_data <= client_word;
        end
    end

endmodule
