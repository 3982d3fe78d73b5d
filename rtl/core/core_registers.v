// Member, group and client registers on the core local bus
//
// Configuration is held here in flops, status comes in from the units, every
// event counter lives in the counter bank and every peak delay in the peak
// store. An access is registered at its strobe and taken in the next cycle,
// or once the bank has cleared its words after a reset, and a PEAK_DELAY
// access only in its member's update of the store. Read data then passes one
// registered stage for the member, group or client, one for the register and
// one for the family, and local_done follows four cycles after the take. A
// CLIENT_CONFIG write that would move an enabled client's lanes or give one
// lane to two clients is refused in its take cycle and counted instead.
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
    output reg  [3:0]                 client_enable,
    output reg  [19:0]                client_lane_count,
    output reg  [15:0]                client_first_lane,

    // member status and events
    input  wire [15:0]                member_in_frame,
    input  wire [15:0]                member_mst_ok,
    input  wire [15:0]                member_active,
    input  wire [63:0]                member_ctrl,
    input  wire [63:0]                member_sq,
    input  wire [15:0]                member_gid,
    input  wire [31:0]                member_held,
    input  wire [15:0]                member_fas_error,
    input  wire [15:0]                member_mfas_error,
    input  wire [15:0]                member_vcoh_error,
    input  wire [15:0]                member_jc_error,
    input  wire [15:0]                member_parity_error,
    input  wire [15:0]                member_sleep_next,
    input  wire [3:0]                 peak_member,
    input  wire [EXTENDED_BITS-2:0]   peak_sample,
    input  wire [127:0]               member_psi,
    input  wire [15:0]                member_oof_event,

    // group status and events
    input  wire [3:0]                 group_aligned,
    input  wire [3:0]                 group_running,
    input  wire [19:0]                group_active_count,
    input  wire [39:0]                group_drop_cause,
    input  wire [63:0]                group_active,
    input  wire [4*EXTENDED_BITS-1:0] group_skew,
    input  wire [55:0]                group_cn,
    input  wire [3:0]                 group_drop,
    input  wire [3:0]                 group_overflow,
    input  wire [3:0]                 group_resize,
    input  wire [4*EXTENDED_BITS-1:0] group_latency,

    // client events, bytes written per cycle (0 to 16) and overflows
    input  wire [19:0]                client_bytes,
    input  wire [3:0]                 client_overflow
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    localparam EB        = EXTENDED_BITS;
    localparam PEAK_BITS = EXTENDED_BITS - 1;

    // Address decode
    wire [3:0] index    = local_address[7:4];
    wire [3:0] register = local_address[3:0];
    wire       member_space = (local_address[11:8] == 4'h0);
    wire       group_space  = (local_address[11:6] == 6'b0001_00);
    wire       client_space = (local_address[11:6] == 6'b0010_00);

    // Counter words in the bank, {family, index}
    reg       counter_hit;
    reg [6:0] counter_word;

    always @(*) begin
        counter_hit  = 1'b1;
        counter_word = 7'd0;
        if (member_space) begin
            case (register)
                4'd2:    counter_word = {3'd0, index};
                4'd3:    counter_word = {3'd1, index};
                4'd4:    counter_word = {3'd2, index};
                4'd5:    counter_word = {3'd3, index};
                4'd6:    counter_word = {3'd4, index};
                4'd9:    counter_word = {3'd5, index};
                default: counter_hit  = 1'b0;
            endcase
        end else if (group_space) begin
            case (register)
                4'd4:    counter_word = {3'd6, 2'd0, index[1:0]};
                4'd5:    counter_word = {3'd6, 2'd1, index[1:0]};
                4'd6:    counter_word = {3'd6, 2'd2, index[1:0]};
                default: counter_hit  = 1'b0;
            endcase
        end else if (client_space) begin
            case (register)
                4'd1:    counter_word = {3'd7, 2'd0, index[1:0]};
                4'd2:    counter_word = {3'd7, 2'd1, index[1:0]};
                default: counter_hit  = 1'b0;
            endcase
        end else begin
            counter_hit = 1'b0;
        end
    end

    // Lanes of a CLIENT_CONFIG write, from its first lane for its lane count
    function [15:0] lane_range;
        input [3:0] first;
        input [4:0] count;
        reg   [5:0] stop;
        integer     l;
        begin
            stop = {2'd0, first} + {1'b0, count};
            for (l = 0; l < 16; l = l + 1)
                lane_range[l] = l >= first && l < stop;
        end
    endfunction

    // Request, held until the access is taken
    reg        request_pending;
    reg        request_write;
    reg        request_member;
    reg        request_group;
    reg        request_counter;
    reg        request_peak;
    reg        request_error;
    reg [3:0]  request_index;
    reg [3:0]  request_register;
    reg [6:0]  request_word;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] request_data;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [15:0] request_lanes;
    reg        request_past_end;

    wire       counters_ready;
    wire [3:0] update_member;
    wire       peak_turn = ~request_peak | (update_member == request_index);
    wire       take      = request_pending & counters_ready & peak_turn;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset)
            request_pending <= 1'b0;
        else if (local_strobe)
            request_pending <= 1'b1;
        else if (take)
            request_pending <= 1'b0;
    end

    always @(posedge core_clock) begin
        if (local_strobe) begin
            request_write    <= local_write;
            request_member   <= member_space;
            request_group    <= group_space;
            request_counter  <= counter_hit & ~local_write;
            request_peak     <= member_space && register == 4'd7;
            request_error    <= ~((member_space && register <= 4'd9)
                                || (group_space && register <= 4'd7)
                                || (client_space && register <= 4'd3));
            request_index    <= index;
            request_register <= register;
            request_word     <= counter_word;
            request_data     <= local_write_data;
            request_lanes    <= lane_range(local_write_data[3:0], local_write_data[12:8]);
            request_past_end <= {2'd0, local_write_data[3:0]} + {1'b0, local_write_data[12:8]} > 6'd16;
        end
    end

    // Configuration writes
    wire write = take & request_write & ~request_error;

    // Lane rules of a CLIENT_CONFIG write, checked against the present
    // ranges in the take cycle, with the lowest reason code where several
    // apply. The ranges are kept as lane masks beside the fields.
    wire [1:0]  client_index  = request_index[1:0];
    wire        client_write  = write && !request_member && !request_group && request_register == 4'd0;
    reg  [63:0] client_lanes;
    reg  [15:0] other_lanes;
    integer     other;

    always @(*) begin
        other_lanes = 16'd0;
        for (other = 0; other < 4; other = other + 1)
            if (other[1:0] != client_index)
                other_lanes = other_lanes | client_lanes[16*other +: 16];
    end

    wire moves_enabled = client_enable[client_index] && request_data[31] &&
                         (request_data[12:8] != client_lane_count[5*client_index +: 5] ||
                          request_data[3:0]  != client_first_lane[4*client_index +: 4]);
    wire shares_lane   = (request_lanes & other_lanes) != 16'd0;

    wire [1:0] refusal = moves_enabled    ? 2'd1 :
                         shares_lane      ? 2'd2 :
                         request_past_end ? 2'd3 : 2'd0;
    wire       refused = client_write && refusal != 2'd0;

    reg [4*16-1:0] refusal_count;
    reg [4*2-1:0]  refusal_reason;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            member_provisioned <= 16'd0;
            member_group       <= 32'd0;
            client_enable      <= 4'd0;
            client_lane_count  <= 20'd0;
            client_first_lane  <= 16'd0;
            client_lanes       <= 64'd0;
            refusal_count      <= 64'd0;
            refusal_reason     <= 8'd0;
        end else begin
            if (write && request_member && request_register == 4'd0) begin
                member_provisioned[request_index]  <= request_data[8];
                member_group[2*request_index +: 2] <= request_data[1:0];
            end
            if (client_write && !refused) begin
                client_enable[client_index]            <= request_data[31];
                client_lane_count[5*client_index +: 5] <= request_data[12:8];
                client_first_lane[4*client_index +: 4] <= request_data[3:0];
                client_lanes[16*client_index +: 16]    <= request_lanes;
            end
            if (refused) begin
                refusal_count[16*client_index +: 16] <= refusal_count[16*client_index +: 16] + 16'd1;
                refusal_reason[2*client_index +: 2]  <= refusal;
            end
        end
    end

    // Counter bank
    wire        counter_valid;
    wire [31:0] counter_data;

    counter_bank counters (
        .core_clock     (core_clock),
        .core_reset     (core_reset),
        .fas_error      (member_fas_error),
        .mfas_error     (member_mfas_error),
        .vcoh_error     (member_vcoh_error),
        .jc_error       (member_jc_error),
        .parity_error   (member_parity_error),
        .oof_event      (member_oof_event),
        .group_drop     (group_drop),
        .group_overflow (group_overflow),
        .group_resize   (group_resize),
        .client_bytes   (client_bytes),
        .client_overflow(client_overflow),
        .ready          (counters_ready),
        .read_enable    (take & request_counter),
        .read_counter   (request_word),
        .read_valid     (counter_valid),
        .read_data      (counter_data)
    );

    // Peak store
    wire [PEAK_BITS-1:0] peak;

    peak_store #(.WIDTH(PEAK_BITS)) peaks (
        .core_clock   (core_clock),
        .core_reset   (local_reset),
        .ready        (counters_ready),
        .sample_member(peak_member),
        .sample       (peak_sample),
        .member_sleep_next(member_sleep_next),
        .update_member(update_member),
        .clear        (write & request_peak),
        .peak         (peak)
    );

    // Answer stages after the take
    reg [2:0] stage;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            stage      <= 3'd0;
            local_done <= 1'b0;
        end else begin
            stage      <= {stage[1:0], take};
            local_done <= stage[2];
        end
    end

    // First stage, the member, group or client
    wire [1:0] group_index = request_index[1:0];

    reg [2:0]           member_config;
    reg [13:0]          member_status;
    reg [PEAK_BITS-1:0] member_peak;
    reg [7:0]           member_structure;
    reg [16:0]          group_status;
    reg [31:0]          group_members;
    reg [EB-1:0]        group_skew_field;
    reg [13:0]          group_cn_field;
    reg [EB-1:0]        group_latency_field;
    reg [9:0]           client_config;
    reg [17:0]          client_refusals;

    always @(posedge core_clock) begin
        if (take) begin
            member_config       <= {member_provisioned[request_index], member_group[2*request_index +: 2]};
            member_status       <= {member_held[2*request_index +: 2], member_gid[request_index], member_sq[4*request_index +: 4],
                                    member_ctrl[4*request_index +: 4], member_active[request_index],
                                    member_mst_ok[request_index], member_in_frame[request_index]};
            member_peak         <= peak;
            member_structure    <= member_psi[8*request_index +: 8];
            group_status        <= {group_drop_cause[10*group_index +: 10], group_active_count[5*group_index +: 5],
                                    group_running[group_index], group_aligned[group_index]};
            group_members       <= {group_active[16*group_index +: 16], provisioned_in(group_index)};
            group_skew_field    <= group_skew[EB*group_index +: EB];
            group_cn_field      <= group_cn[14*group_index +: 14];
            group_latency_field <= group_latency[EB*group_index +: EB];
            client_config       <= {client_enable[group_index], client_lane_count[5*group_index +: 5],
                                    client_first_lane[4*group_index +: 4]};
            client_refusals     <= {refusal_reason[2*group_index +: 2], refusal_count[16*group_index +: 16]};
        end
    end

    function [15:0] provisioned_in;
        input [1:0] group;
        integer m;
        begin
            for (m = 0; m < 16; m = m + 1)
                provisioned_in[m] = member_provisioned[m] && member_group[2*m +: 2] == group;
        end
    endfunction

    // Second stage, the register
    reg [31:0] member_word;
    reg [31:0] group_word;
    reg [31:0] client_word;

    always @(posedge core_clock) begin
        if (stage[0]) begin
            case (request_register)
                4'd0:    member_word <= {23'd0, member_config[2], 6'd0, member_config[1:0]};
                4'd1:    member_word <= {17'd0, member_status[13:12], member_status[11], member_status[10:7], member_status[6:3],
                                         1'b0, member_status[2:0]};
                4'd7:    member_word <= {{(32-PEAK_BITS){1'b0}}, member_peak};
                default: member_word <= {24'd0, member_structure};
            endcase

            case (request_register)
                4'd0:    group_word <= {6'd0, group_status[16:7], 7'd0, group_status[6:2], 2'd0, group_status[1:0]};
                4'd1:    group_word <= group_members;
                4'd2:    group_word <= {{(32-EB){1'b0}}, group_skew_field};
                4'd3:    group_word <= {18'd0, group_cn_field};
                default: group_word <= {{(32-EB){1'b0}}, group_latency_field};
            endcase

            if (request_register == 4'd3)
                client_word <= {client_refusals[17:16], 14'd0, client_refusals[15:0]};
            else
                client_word <= {client_config[9], 18'd0, client_config[8:4], 4'd0, client_config[3:0]};
        end
    end

    // Third stage, the family, with the counter from the bank
    always @(posedge core_clock) begin
        if (stage[2]) begin
            local_error <= request_error;
            if (request_error)
                local_read_data <= 32'd0;
            else if (request_counter)
                local_read_data <= counter_data;
            else if (request_member)
                local_read_data <= member_word;
            else if (request_group)
                local_read_data <= group_word;
            else
                local_read_data <= client_word;
        end
    end

`ifndef SYNTHESIS
    always @(posedge core_clock) begin
        if (!core_reset && stage[2] && request_counter && !counter_valid)
            $error("core_registers: counter answer out of step with the bank");
    end
`endif

endmodule
