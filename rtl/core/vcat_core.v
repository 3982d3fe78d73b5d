// Core of the receiver, from the member FIFOs to the client FIFOs
//
// Every member has a FIFO from its lane, a framer, a deskew buffer and an
// overhead decoder. The four group readers address the deskew buffers, each
// buffer reading at the position of the group that its member is assigned
// to. One crossbar puts every group's bytes into SQ order under the control
// of the group's resequencer, and the demappers fill the client FIFOs, whose
// read sides and status crossings face the tx domain.
module vcat_core #(
    parameter FRAME_COLUMNS = 256,
    parameter LOSS_CYCLES   = 64,
    parameter RUN_CYCLES    = 500,
    parameter HOLD_CYCLES   = 64,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire          power_on_reset,

    // lane domains
    input  wire [1:0]    lane_clock,
    input  wire [1:0]    lane_reset,
    input  wire [127:0]  member_byte,
    input  wire [15:0]   member_byte_valid,
    output wire [15:0]   member_realign,

    // core domain
    input  wire          core_clock,
    input  wire          core_reset,
    output wire [1:0]    side_stopped,
    output wire [15:0]   member_in_frame,
    output wire [15:0]   member_multiframe,
    output wire [1:0]    lane_hold_reset,

    input  wire          local_strobe,
    input  wire          local_write,
    input  wire [11:0]   local_address,
    input  wire [31:0]   local_write_data,
    output wire          local_done,
    output wire [31:0]   local_read_data,
    output wire          local_error,

    output wire [15:0]   member_fail,
    output wire [3:0]    group_rs_ack,
    output wire [3:0]    group_aligned,

    // tx domain
    input  wire          tx_clock,
    input  wire          tx_reset,
    input  wire [3:0]    client_read_enable,
    output wire [575:0]  client_read_data,
    output wire [3:0]    client_read_valid,
    output wire [39:0]   client_read_fill,
    output wire [199:0]  client_status,
    output wire [3:0]    client_status_valid
);

    localparam EB = EXTENDED_BITS;

    genvar i;
    genvar g;

    // Configuration and status shared between units

    wire [15:0]    provisioned;
    wire [31:0]    member_group;
    wire [3:0]     client_enable;
    wire [19:0]    client_lane_count;
    wire [15:0]    client_first_lane;

    wire [15:0]    in_frame;
    wire [16*EB-1:0] write_position;
    wire [16*EB-1:0] start_position;
    wire [127:0]   read_data;
    wire [15:0]    read_parity_error;

    wire [3:0]     group_read_enable;
    wire [4*EB-1:0] group_read_position;
    wire [3:0]     group_running;
    wire [3:0]     group_provision_change;
    wire [63:0]    group_provisioned;
    wire [63:0]    group_included;
    wire [63:0]    group_member_ok;
    wire [4*(EB-1)-1:0] group_peak_sample;
    wire [4*EB-1:0] group_skew;
    wire [4*EB-1:0] group_latency;
    wire [3:0]     group_drop;
    wire [39:0]    group_drop_cause;
    wire [127:0]   group_held;
    wire [3:0]     group_overflow;

    wire [63:0]    group_active;
    wire [19:0]    group_active_count;
    wire [3:0]     group_resize;
    wire [55:0]    group_cn;
    wire [3:0]     group_stage_valid;
    wire [3:0]     group_stage_vcoh;
    wire [3:0]     group_stage_jc;
    wire [7:0]     group_stage_row;
    wire [7:0]     group_stage_phase;
    wire [3:0]     group_stage_armed;
    wire [63:0]    group_select_write;
    wire [63:0]    group_select_slots;
    wire [3:0]     group_select_load;
    wire [511:0]   group_column_data;

    wire [3:0]     client_overflow_drop;
    wire [19:0]    client_written_bytes;

    // Lane monitors

    generate
        for (i = 0; i < 2; i = i + 1) begin : side
            lane_monitor #(
                .LOSS_CYCLES(LOSS_CYCLES),
                .RUN_CYCLES (RUN_CYCLES),
                .HOLD_CYCLES(HOLD_CYCLES)
            ) monitor (
                .lane_clock     (lane_clock[i]),
                .power_on_reset (power_on_reset),
                .core_clock     (core_clock),
                .core_reset     (core_reset),
                .side_stopped   (side_stopped[i]),
                .lane_hold_reset(lane_hold_reset[i])
            );
        end
    endgenerate

    // A lane reset from the host stops the side's bytes without stopping its
    // clock, so the framers must see it as a lost lane as well.
    wire [1:0] lane_reset_seen;
    wire [1:0] lane_lost = side_stopped | lane_reset_seen;

    assign member_in_frame = in_frame;

    sync_bit #(.WIDTH(2), .RESET_VALUE(2'b11)) lane_reset_sync (
        .clock   (core_clock),
        .reset   (core_reset),
        .data_in (lane_reset),
        .data_out(lane_reset_seen)
    );

    // Sleep of unprovisioned members and unused groups

    // A unit with nothing to do is held in reset with its clock gate shut.
    // Both controls are flops, so the FPGA sees a plain clock enable, and the
    // reset is released on a core edge like any other.
    reg [15:0] member_sleep;
    reg [15:0] member_awake;
    reg [3:0]  group_sleep;
    reg [3:0]  group_awake;
    reg [3:0]  reader_awake;

    // The reader may still read a member in the cycle after its provisioned
    // bit clears, so the member sleeps only once no group includes it.
    wire [15:0] member_included = group_included[15:0] | group_included[31:16]
                                | group_included[47:32] | group_included[63:48];
    wire [15:0] member_sleep_next = ~(provisioned | member_included);

    // A reader wakes from the host's provisioning itself, since its own copy of
    // the provisioned set is behind its gate.
    reg [3:0] group_assigned;
    integer   u;
    integer   v;

    always @(*) begin
        for (u = 0; u < 4; u = u + 1) begin
            group_assigned[u] = 1'b0;
            for (v = 0; v < 16; v = v + 1)
                if (provisioned[v] && member_group[2*v +: 2] == u[1:0])
                    group_assigned[u] = 1'b1;
        end
    end

    // A reader's gate is open during a core reset, so that its peak sample
    // clears even if it sleeps from then on.
    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            member_sleep <= 16'hffff;
            member_awake <= 16'h0;
            group_sleep  <= 4'hf;
            group_awake  <= 4'h0;
            reader_awake <= 4'hf;
        end else begin
            member_sleep <= member_sleep_next;
            member_awake <= provisioned | member_included;
            for (u = 0; u < 4; u = u + 1) begin
                group_sleep[u] <= ~(|group_provisioned[16*u +: 16] | group_running[u]);
                group_awake[u] <= |group_provisioned[16*u +: 16] | group_running[u];
                reader_awake[u] <= group_assigned[u] | (|group_provisioned[16*u +: 16]) | group_running[u];
            end
        end
    end

    // Member paths

    wire [15:0]    member_mst_ok;
    wire [15:0]    member_active;
    wire [31:0]    member_held;
    wire [63:0]    member_ctrl;
    wire [63:0]    member_sq;
    wire [15:0]    member_gid;
    wire [127:0]   member_mfi2;
    wire [15:0]    member_packet_good;
    wire [223:0]   member_cn;
    wire [15:0]    member_cn_good;
    wire [511:0]   member_data;
    wire [63:0]    member_next_owner;
    wire [15:0]    member_vcoh_error;
    wire [15:0]    member_jc_error;
    wire [15:0]    member_fas_error;
    wire [15:0]    member_mfas_error;
    wire [15:0]    member_oof_event;
    wire [127:0]   member_psi;

    generate
        for (i = 0; i < 16; i = i + 1) begin : member
            localparam SIDE = i / 8;

            wire [1:0]    assigned_group = member_group[2*i +: 2];
            wire          fifo_valid;
            wire          fifo_read;
            wire [7:0]    fifo_data;
            wire          realign;
            wire          write_enable;
            wire [EB-1:0] frame_position;
            wire [7:0]    frame_data;
            wire          framer_in_frame;

            // The FIFO never fills, because the core reads faster than the
            // lane writes, so write_ready is not watched.
            /* verilator lint_off PINCONNECTEMPTY */
            async_fifo #(
                .WIDTH     (8),
                .DEPTH_LOG2(4),
                .MEMORY    ("registers")
            ) fifo (
                .write_clock (lane_clock[SIDE]),
                .write_reset (lane_reset[SIDE]),
                .write_enable(member_byte_valid[i]),
                .write_data  (member_byte[8*i +: 8]),
                .write_ready (),
                .write_fill  (),
                .read_clock  (core_clock),
                .read_reset  (core_reset),
                .read_enable (fifo_read),
                .read_data   (fifo_data),
                .read_valid  (fifo_valid),
                .read_fill   ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            sync_pulse realign_sync (
                .source_clock     (core_clock),
                .source_reset     (core_reset),
                .source_pulse     (realign),
                .destination_clock(lane_clock[SIDE]),
                .destination_reset(lane_reset[SIDE]),
                .destination_pulse(member_realign[i])
            );

            member_framer #(.FRAME_COLUMNS(FRAME_COLUMNS)) framer (
                .core_clock    (core_clock),
                .core_reset    (member_sleep[i]),
                .awake         (member_awake[i]),
                .member_valid  (fifo_valid),
                .member_data   (fifo_data),
                .member_read   (fifo_read),
                .lane_lost     (lane_lost[SIDE]),
                .realign       (realign),
                .write_enable  (write_enable),
                .write_position(frame_position),
                .write_data    (frame_data),
                .in_frame      (framer_in_frame),
                .multiframe    (member_multiframe[i]),
                .psi           (member_psi[8*i +: 8]),
                .fas_error     (member_fas_error[i]),
                .mfas_error    (member_mfas_error[i]),
                .oof_event     (member_oof_event[i])
            );

            // read address from the member's own group
            wire included = group_included[16*assigned_group + i];
            wire read     = group_read_enable[assigned_group] & included;

            deskew_buffer #(.FRAME_COLUMNS(FRAME_COLUMNS)) deskew (
                .core_clock         (core_clock),
                .core_reset         (member_sleep[i]),
                .awake              (member_awake[i]),
                .frame_write_enable (write_enable),
                .frame_position     (frame_position),
                .frame_data         (frame_data),
                .frame_in_frame     (framer_in_frame),
                .in_frame           (in_frame[i]),
                .write_position     (write_position[EB*i +: EB]),
                .start_position     (start_position[EB*i +: EB]),
                .read_enable        (read),
                .read_position      (group_read_position[EB*assigned_group +: EB]),
                .read_data          (read_data[8*i +: 8]),
                .read_parity_error  (read_parity_error[i])
            );

            wire overhead_reset;
            wire vcoh_error;
            wire jc_error;

            reset_branch overhead_reset_branch (
                .clock      (core_clock),
                .root_reset (member_sleep[i]),
                .local_reset(overhead_reset)
            );

            member_overhead overhead (
                .core_clock       (core_clock),
                .core_reset       (overhead_reset),
                .awake            (member_awake[i]),
                .group            (assigned_group),
                .included         (included),
                .read_enable      (read),
                .read_data        (read_data[8*i +: 8]),
                .read_parity_error(read_parity_error[i]),
                .stage_valid      (group_stage_valid),
                .stage_vcoh       (group_stage_vcoh),
                .stage_jc         (group_stage_jc),
                .stage_row        (group_stage_row),
                .stage_phase      (group_stage_phase),
                .stage_armed      (group_stage_armed),
                .group_running    (group_running),
                .group_provisioned({group_provisioned[48 + i], group_provisioned[32 + i],
                                    group_provisioned[16 + i], group_provisioned[i]}),
                .group_active     ({group_active[48 + i], group_active[32 + i],
                                    group_active[16 + i], group_active[i]}),
                .group_data       (member_data[32*i +: 32]),
                .next_owner       (member_next_owner[4*i +: 4]),
                .pending_ctrl     (member_ctrl[4*i +: 4]),
                .pending_sq       (member_sq[4*i +: 4]),
                .pending_mfi2     (member_mfi2[8*i +: 8]),
                .pending_gid      (member_gid[i]),
                .packet_good      (member_packet_good[i]),
                .cn               (member_cn[14*i +: 14]),
                .cn_good          (member_cn_good[i]),
                .vcoh_error       (vcoh_error),
                .jc_error         (jc_error)
            );

`ifndef SYNTHESIS
            always @(posedge core_clock) begin
                if (!core_reset && !member_awake[i] && (read || write_enable))
                    $error("vcat_core: member %0d asleep with a deskew access", i);
            end
`endif

            // status from the member's group
            assign member_mst_ok[i]     = provisioned[i] & group_member_ok[16*assigned_group + i];
            assign member_active[i]     = provisioned[i] & group_active[16*assigned_group + i];
            assign member_held[2*i +: 2] = {2{provisioned[i]}} & group_held[32*assigned_group + 2*i +: 2];
            assign member_vcoh_error[i] = provisioned[i] & vcoh_error;
            assign member_jc_error[i]   = provisioned[i] & jc_error;
        end
    endgenerate

    assign member_fail = ~member_mst_ok;

    // Crossbar of all groups

    column_crossbar crossbar (
        .core_clock       (core_clock),
        .member_data      (member_data),
        .member_next_owner(member_next_owner),
        .select_write     (group_select_write),
        .select_slots     (group_select_slots),
        .select_load      (group_select_load),
        .column_data      (group_column_data)
    );

    // Scan of the group readers, one member per cycle for all four
    reg [3:0] scan_index;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset)
            scan_index <= 4'd0;
        else
            scan_index <= scan_index + 1'b1;
    end

    // Peak delay samples, at most one reader's nonzero in a cycle
    reg [EB-2:0] peak_sample;
    integer      p;

    always @(*) begin
        peak_sample = {(EB-1){1'b0}};
        for (p = 0; p < 4; p = p + 1)
            peak_sample = peak_sample | group_peak_sample[(EB-1)*p +: (EB-1)];
    end

    wire [3:0] peak_member = scan_index - 4'd3;

`ifndef SYNTHESIS
    reg [2:0] peak_offers;
    integer   q;

    always @(*) begin
        peak_offers = 3'd0;
        for (q = 0; q < 4; q = q + 1)
            if (group_peak_sample[(EB-1)*q +: (EB-1)] != {(EB-1){1'b0}})
                peak_offers = peak_offers + 1'b1;
    end

    always @(posedge core_clock) begin
        for (q = 0; q < 4; q = q + 1)
            if (!core_reset && !reader_awake[q] && group_peak_sample[(EB-1)*q +: (EB-1)] !== {(EB-1){1'b0}})
                $error("vcat_core: group %0d asleep with a peak sample", q);
        if (!core_reset && peak_offers > 3'd1)
            $error("vcat_core: peak samples from %0d groups in one cycle", peak_offers);
    end

    // Each sample against its member's distance behind the leading member now
    // and 40 cycles before, once the group's included members have been in
    // frame and unchanged for 127 cycles and each wrote at least 30 bytes in
    // the 40. The bound is that of the sample, 16 bytes low and 2 high,
    // widened by 3 bytes of write jitter either way. Where the member and
    // the leading member both fell short of 33 bytes, as when their side's
    // clock pauses, the sample may read up to 15 high instead of 2.
    localparam HISTORY = 40;

    reg [16*EB-1:0] position_history [0:HISTORY-1];
    reg [15:0]      included_history [0:3];
    reg [15:0]      steady_set [0:3];
    reg [6:0]       steady_cycles [0:3];
    integer         h;

    // every member of the set wrote at least 30 bytes between the two
    function all_writing;
        input [16*EB-1:0] now_positions;
        input [16*EB-1:0] old_positions;
        input [15:0]      members;
        integer           k;
        reg [EB-1:0]      written;
        begin
            all_writing = 1'b1;
            for (k = 0; k < 16; k = k + 1) begin
                written = now_positions[EB*k +: EB] - old_positions[EB*k +: EB];
                if (members[k] && written < 30)
                    all_writing = 1'b0;
            end
        end
    endfunction

    // member of the set furthest ahead of the given one
    function [3:0] leader_of;
        input [16*EB-1:0] positions;
        input [15:0]      members;
        input [3:0]       own;
        integer           k;
        integer           best;
        reg [EB-1:0]      offset;
        begin
            leader_of = own;
            best      = 0;
            for (k = 0; k < 16; k = k + 1) begin
                offset = positions[EB*k +: EB] - positions[EB*own +: EB];
                if (members[k] && $signed({{(32-EB){offset[EB-1]}}, offset}) > best) begin
                    best      = $signed({{(32-EB){offset[EB-1]}}, offset});
                    leader_of = k[3:0];
                end
            end
        end
    endfunction

    // bytes that one member wrote between the two
    function integer written_by;
        input [16*EB-1:0] now_positions;
        input [16*EB-1:0] old_positions;
        input [3:0]       index;
        reg [EB-1:0]      written;
        begin
            written    = now_positions[EB*index +: EB] - old_positions[EB*index +: EB];
            written_by = {{(32-EB){1'b0}}, written};
        end
    endfunction

    // largest distance of a member of the set ahead of the given one
    function integer lead_of;
        input [16*EB-1:0] positions;
        input [15:0]      members;
        input [3:0]       own;
        integer           k;
        reg [EB-1:0]      offset;
        begin
            lead_of = 0;
            for (k = 0; k < 16; k = k + 1) begin
                offset = positions[EB*k +: EB] - positions[EB*own +: EB];
                if (members[k] && $signed({{(32-EB){offset[EB-1]}}, offset}) > lead_of)
                    lead_of = $signed({{(32-EB){offset[EB-1]}}, offset});
            end
        end
    endfunction

    wire [1:0]  sample_group      = member_group[2*peak_member +: 2];
    wire [15:0] sample_set        = group_included[16*sample_group +: 16];
    wire [15:0] recently_included = included_history[1] | included_history[2] | included_history[3];
    wire [31:0] sample_value      = {{(33-EB){1'b0}}, peak_sample};
    wire [3:0]  sample_leader     = leader_of(position_history[HISTORY-1], sample_set, peak_member);
    wire        sample_paused     = written_by(write_position, position_history[HISTORY-1], peak_member) < 33
                                    && written_by(write_position, position_history[HISTORY-1], sample_leader) < 33;
    wire signed [31:0] sample_above = sample_paused ? 32'sd18 : 32'sd5;

    always @(posedge core_clock) begin
        for (h = HISTORY - 1; h > 0; h = h - 1)
            position_history[h] <= position_history[h-1];
        position_history[0] <= write_position;
        for (h = 3; h > 0; h = h - 1)
            included_history[h] <= included_history[h-1];
        included_history[0] <= member_included;

        for (q = 0; q < 4; q = q + 1) begin
            steady_set[q] <= group_included[16*q +: 16] & in_frame;
            if (core_reset || !group_running[q] || steady_set[q] != (group_included[16*q +: 16] & in_frame))
                steady_cycles[q] <= 7'd0;
            else if (steady_cycles[q] != 7'd127)
                steady_cycles[q] <= steady_cycles[q] + 1'b1;
        end

        if (!core_reset && sample_value != 32'd0) begin
            if (!recently_included[peak_member])
                $error("vcat_core: peak sample %0d for member %0d, which no group includes", peak_sample, peak_member);
            if (steady_cycles[sample_group] == 7'd127 && sample_set[peak_member]
                && all_writing(write_position, position_history[HISTORY-1], sample_set)) begin
                if ($signed(sample_value) > max_of(lead_of(write_position, sample_set, peak_member),
                                                   lead_of(position_history[HISTORY-1], sample_set, peak_member)) + sample_above
                    || $signed(sample_value) + 19 < min_of(lead_of(write_position, sample_set, peak_member),
                                                           lead_of(position_history[HISTORY-1], sample_set, peak_member)))
                    $error("vcat_core: peak sample %0d for member %0d, distance %0d now and %0d 40 cycles before",
                           peak_sample, peak_member, lead_of(write_position, sample_set, peak_member),
                           lead_of(position_history[HISTORY-1], sample_set, peak_member));
            end
        end
    end

    function integer max_of;
        input integer a;
        input integer b;
        max_of = a > b ? a : b;
    endfunction

    function integer min_of;
        input integer a;
        input integer b;
        min_of = a < b ? a : b;
    endfunction
`endif

    // Group paths

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            wire         column_valid;
            wire         column_frame_start;
            wire [127:0] column_data = group_column_data[128*g +: 128];
            wire [4:0]   column_count;
            wire [13:0]  frame_cn;
            wire [13:0]  frame_size;
            wire         group_live;
            wire         fifo_write_enable;
            wire [143:0] fifo_write_data;
            wire         fifo_write_ready;
            wire [9:0]   fifo_write_fill;
            wire [49:0]  status;

            wire         sequence_aligned;
            wire         bad_set;
            wire         mfi2_mismatch;
            wire         gid_mismatch;

            /* verilator lint_off PINCONNECTEMPTY */
            group_reader #(
                .FRAME_COLUMNS(FRAME_COLUMNS),
                .GROUP_INDEX  (g)
            ) reader (
                .core_clock        (core_clock),
                .core_reset        (core_reset),
                .awake             (reader_awake[g]),
                .member_provisioned(provisioned),
                .member_group      (member_group),
                .scan_index        (scan_index),
                .in_frame          (in_frame),
                .write_position    (write_position),
                .start_position    (start_position),
                .active_members    (group_active[16*g +: 16]),
                .group_aligned     (sequence_aligned),
                .bad_set           (bad_set),
                .mfi2_mismatch     (mfi2_mismatch),
                .gid_mismatch      (gid_mismatch),
                .client_overflow   (client_overflow_drop[g]),
                .read_enable       (group_read_enable[g]),
                .read_position     (group_read_position[EB*g +: EB]),
                .running           (group_running[g]),
                .aligned           (group_aligned[g]),
                .provisioned       (group_provisioned[16*g +: 16]),
                .included          (group_included[16*g +: 16]),
                .member_ok         (group_member_ok[16*g +: 16]),
                .provision_change  (group_provision_change[g]),
                .drop              (),
                .aligned_drop      (group_drop[g]),
                .overflow          (group_overflow[g]),
                .drop_cause        (group_drop_cause[10*g +: 10]),
                .held              (group_held[32*g +: 32]),
                .skew              (group_skew[EB*g +: EB]),
                .latency           (group_latency[EB*g +: EB]),
                .peak_sample       (group_peak_sample[(EB-1)*g +: (EB-1)])
            );
            /* verilator lint_on PINCONNECTEMPTY */

            wire resequencer_reset;

            reset_branch resequencer_reset_branch (
                .clock      (core_clock),
                .root_reset (group_sleep[g]),
                .local_reset(resequencer_reset)
            );

            group_resequencer #(
                .FRAME_COLUMNS(FRAME_COLUMNS),
                .GROUP_INDEX  (g)
            ) resequencer (
                .core_clock        (core_clock),
                .core_reset        (resequencer_reset),
                .awake             (group_awake[g]),
                .read_enable       (group_read_enable[g]),
                .read_position     (group_read_position[EB*g +: EB]),
                .provisioned       (group_provisioned[16*g +: 16]),
                .included          (group_included[16*g +: 16]),
                .running           (group_running[g]),
                .provision_change  (group_provision_change[g]),
                .in_frame          (in_frame),
                .member_ctrl       (member_ctrl),
                .member_sq         (member_sq),
                .member_mfi2       (member_mfi2),
                .member_gid        (member_gid),
                .member_good       (member_packet_good),
                .member_cn         (member_cn),
                .member_cn_good    (member_cn_good),
                .stage_valid       (group_stage_valid[g]),
                .stage_vcoh        (group_stage_vcoh[g]),
                .stage_jc          (group_stage_jc[g]),
                .stage_row         (group_stage_row[2*g +: 2]),
                .stage_phase       (group_stage_phase[2*g +: 2]),
                .stage_armed       (group_stage_armed[g]),
                .select_write      (group_select_write[16*g +: 16]),
                .select_slots      (group_select_slots[16*g +: 16]),
                .select_load       (group_select_load[g]),
                .column_valid      (column_valid),
                .column_frame_start(column_frame_start),
                .column_count      (column_count),
                .frame_cn          (frame_cn),
                .frame_size        (frame_size),
                .group_live        (group_live),
                .aligned           (sequence_aligned),
                .active_members    (group_active[16*g +: 16]),
                .bad_set           (bad_set),
                .mfi2_mismatch     (mfi2_mismatch),
                .gid_mismatch      (gid_mismatch),
                .set_changed       (group_resize[g])
            );

            assign group_cn[14*g +: 14] = frame_cn;

`ifndef SYNTHESIS
            always @(posedge core_clock) begin
                if (!core_reset && !group_awake[g] && group_read_enable[g])
                    $error("vcat_core: group %0d asleep with a read", g);
            end
`endif

            // active member count and RS-Ack
            reg [4:0] active_count;
            reg       rs_ack;
            integer   m;

            always @(*) begin
                active_count = 5'd0;
                for (m = 0; m < 16; m = m + 1)
                    active_count = active_count + {4'd0, group_active[16*g + m]};
            end

            always @(posedge core_clock or posedge core_reset) begin
                if (core_reset)
                    rs_ack <= 1'b0;
                else if (group_resize[g])
                    rs_ack <= ~rs_ack;
            end

            assign group_active_count[5*g +: 5] = active_count;
            assign group_rs_ack[g]              = rs_ack;

            gmp_demapper #(.FRAME_COLUMNS(FRAME_COLUMNS)) demapper (
                .core_clock        (core_clock),
                .core_reset        (core_reset),
                .column_valid      (column_valid),
                .column_frame_start(column_frame_start),
                .column_data       (column_data),
                .column_count      (column_count),
                .frame_cn          (frame_cn),
                .frame_size        (frame_size),
                .group_live        (group_live),
                .group_in_use      (group_awake[g]),
                .client_enable     (client_enable[g]),
                .lane_count        (client_lane_count[5*g +: 5]),
                .first_lane        (client_first_lane[4*g +: 4]),
                .fifo_write_enable (fifo_write_enable),
                .fifo_write_data   (fifo_write_data),
                .fifo_write_ready  (fifo_write_ready),
                .fifo_write_fill   (fifo_write_fill),
                .written_bytes     (client_written_bytes[5*g +: 5]),
                .overflow_drop     (client_overflow_drop[g]),
                .client_status     (status)
            );

            client_fifo fifo (
                .write_clock (core_clock),
                .write_reset (core_reset),
                .write_enable(fifo_write_enable),
                .write_data  (fifo_write_data),
                .write_ready (fifo_write_ready),
                .write_fill  (fifo_write_fill),
                .read_clock  (tx_clock),
                .read_reset  (tx_reset),
                .read_enable (client_read_enable[g]),
                .read_data   (client_read_data[144*g +: 144]),
                .read_valid  (client_read_valid[g]),
                .read_fill   (client_read_fill[10*g +: 10])
            );

            // The status is offered continuously, so the tx side gets a
            // fresh copy every few cycles.
            /* verilator lint_off PINCONNECTEMPTY */
            bundle_crossing #(.WIDTH(50)) status_crossing (
                .source_clock     (core_clock),
                .source_reset     (core_reset),
                .source_valid     (1'b1),
                .source_data      (status),
                .source_ready     (),
                .destination_clock(tx_clock),
                .destination_reset(tx_reset),
                .destination_valid(client_status_valid[g]),
                .destination_data (client_status[50*g +: 50])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // Registers

    core_registers #(.EXTENDED_BITS(EB)) registers (
        .core_clock          (core_clock),
        .core_reset          (core_reset),
        .local_strobe        (local_strobe),
        .local_write         (local_write),
        .local_address       (local_address),
        .local_write_data    (local_write_data),
        .local_done          (local_done),
        .local_read_data     (local_read_data),
        .local_error         (local_error),
        .member_provisioned  (provisioned),
        .member_group        (member_group),
        .client_enable       (client_enable),
        .client_lane_count   (client_lane_count),
        .client_first_lane   (client_first_lane),
        .member_in_frame     (in_frame),
        .member_mst_ok       (member_mst_ok),
        .member_active       (member_active),
        .member_held         (member_held),
        .member_ctrl         (member_ctrl),
        .member_sq           (member_sq),
        .member_gid          (member_gid),
        .member_fas_error    (member_fas_error),
        .member_mfas_error   (member_mfas_error),
        .member_vcoh_error   (member_vcoh_error),
        .member_jc_error     (member_jc_error),
        .member_parity_error (read_parity_error),
        .member_sleep_next   (member_sleep_next),
        .peak_member         (peak_member),
        .peak_sample         (peak_sample),
        .member_psi          (member_psi),
        .member_oof_event    (member_oof_event),
        .group_aligned       (group_aligned),
        .group_running       (group_running),
        .group_active_count  (group_active_count),
        .group_drop_cause    (group_drop_cause),
        .group_active        (group_active),
        .group_skew          (group_skew),
        .group_cn            (group_cn),
        .group_drop          (group_drop),
        .group_overflow      (group_overflow),
        .group_resize        (group_resize),
        .group_latency       (group_latency),
        .client_bytes        (client_written_bytes),
        .client_overflow     (client_overflow_drop)
    );

endmodule
