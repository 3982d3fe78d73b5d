// Group resequencer and resize control, one per group
//
// The resequencer runs the control pipeline of its group and holds no member
// data. It hands the read stage to the member decoders, and after each
// packet's CRC byte it visits the members' pending entries one per cycle to
// build the next active set and the crossbar selects, which APPLY loads when
// the first byte of the next packet reaches stage A. A second pass after each
// frame's JC bytes picks Cn, which is applied with the next frame.
module group_resequencer #(
    parameter FRAME_COLUMNS = 256,
    parameter GROUP_INDEX   = 0,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire                     core_clock,
    input  wire                     core_reset,
    input  wire                     awake,

    input  wire                     read_enable,
    // only MFAS mod 4 and the byte position matter here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [EXTENDED_BITS-1:0] read_position,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]              provisioned,
    input  wire [15:0]              included,
    input  wire                     running,
    input  wire                     provision_change,
    input  wire [15:0]              in_frame,

    input  wire [63:0]              member_ctrl,
    input  wire [63:0]              member_sq,
    input  wire [127:0]             member_mfi2,
    input  wire [15:0]              member_gid,
    input  wire [15:0]              member_good,
    input  wire [223:0]             member_cn,
    input  wire [15:0]              member_cn_good,

    output reg                      stage_valid,
    output reg                      stage_vcoh,
    output reg                      stage_jc,
    output reg  [1:0]               stage_row,
    output reg  [1:0]               stage_phase,
    output reg                      stage_armed,

    output reg  [15:0]              select_write,
    output reg  [15:0]              select_slots,
    output reg                      select_load,

    output reg                      column_valid,
    output reg                      column_frame_start,
    output reg  [4:0]               column_count,
    output reg  [13:0]              frame_cn,
    output reg  [13:0]              frame_size,
    output reg                      group_live,

    output wire                     aligned,
    output wire [15:0]              active_members,
    output reg                      bad_set,
    output reg                      mfi2_mismatch,
    output reg                      gid_mismatch,
    output reg                      set_changed
);

    // Clock gate, shut while the unit is held asleep
    wire gated_clock;
    wire clock_enable;

    clock_gate gate (
        .clock       (core_clock),
        .enable      (awake),
        .test_enable (1'b0),
        .gated_clock (gated_clock),
        .clock_enable(clock_enable)
    );

    localparam FRAME_BYTES   = 4 * FRAME_COLUMNS;
    localparam POSITION_BITS = $clog2(FRAME_BYTES);
    localparam COLUMN_BITS   = POSITION_BITS - 2;
    localparam PAYLOAD_BYTES = 4 * (FRAME_COLUMNS - 16);

    localparam [COLUMN_BITS-1:0] VCOH_COLUMN    = 14;
    localparam [COLUMN_BITS-1:0] JC_COLUMN      = 15;
    localparam [COLUMN_BITS-1:0] PAYLOAD_COLUMN = 16;

    localparam [3:0] CTRL_FIXED = 4'h0;
    localparam [3:0] CTRL_NORM  = 4'h2;
    localparam [3:0] CTRL_EOS   = 4'h3;

    // Deskew read latency
    reg  [1:0]               enable_delay;
    reg  [POSITION_BITS+1:0] position_delay;
    reg  [POSITION_BITS+1:0] position_read;

    // The core gates each member's read with its included bit, so the mask
    // follows the data through the read latency and the input stage.
    reg  [47:0]   included_delay;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            enable_delay   <= 2'b00;
            included_delay <= 48'h0;
        end else if (clock_enable) begin
            enable_delay   <= {enable_delay[0], read_enable & running};
            included_delay <= {included_delay[31:0], included};
        end
    end

    wire [15:0] member_in = provisioned & included_delay[47:32];

    always @(posedge gated_clock) if (clock_enable) begin
        position_delay <= read_position[POSITION_BITS+1:0];
        position_read  <= position_delay;
    end

    wire [COLUMN_BITS-1:0] read_column = position_read[COLUMN_BITS-1:0];
    wire [1:0]             read_row    = position_read[POSITION_BITS-1:COLUMN_BITS];
    wire [1:0]             read_phase  = position_read[POSITION_BITS+1:POSITION_BITS];

    // Read stage A
    reg          payload_a;
    reg          payload_start_a;
    reg          frame_start_a;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            stage_valid     <= 1'b0;
            stage_vcoh      <= 1'b0;
            stage_jc        <= 1'b0;
            payload_a       <= 1'b0;
            payload_start_a <= 1'b0;
            frame_start_a   <= 1'b0;
            stage_row       <= 2'd0;
            stage_phase     <= 2'd0;
        end else if (clock_enable) begin
            stage_valid     <= enable_delay[1] & running;
            stage_vcoh      <= read_column == VCOH_COLUMN && read_row != 2'd3;
            stage_jc        <= read_column == JC_COLUMN && read_row != 2'd3;
            payload_a       <= read_column >= PAYLOAD_COLUMN;
            payload_start_a <= read_column == PAYLOAD_COLUMN && read_row == 2'd0;
            frame_start_a   <= read_column == {COLUMN_BITS{1'b0}} && read_row == 2'd0;
            stage_row       <= read_row;
            stage_phase     <= read_phase;
        end
    end

    wire packet_crc  = stage_valid && stage_vcoh && stage_phase == 2'd3 && stage_row == 2'd2;
    wire jc_byte     = stage_valid && stage_jc;
    wire group_start = stage_valid && frame_start_a;

    // A host write that moves a member changes the provisioned set of two
    // groups at once, and both stop their passes and any APPLY in that cycle.
    wire cancel = !running || provision_change;

    // Members counted by the set pass, and members that left the reader since
    reg  [15:0] capture_mask;
    reg  [15:0] left;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            capture_mask <= 16'h0;
            left         <= 16'h0;
        end else if (clock_enable) begin
            if (packet_crc) begin
                capture_mask <= member_in;
                left         <= ~in_frame;
            end else begin
                left         <= left | ~in_frame;
            end
        end
    end

    // Set pass, one member per cycle after each packet
    reg          packet_end;
    reg          set_busy;
    reg          set_finish;
    reg  [3:0]   set_index;
    reg  [15:0]  seen;
    reg  [4:0]   count;
    reg  [1:0]   eos_count;
    reg  [3:0]   eos_sq;
    reg          any_fixed;
    reg          any_handshake;
    reg          reference_valid;
    reg  [7:0]   reference_mfi2;
    reg          reference_gid;
    reg          mfi2_differs;
    reg          gid_differs;
    reg          all_good;
    reg          any_member;
    reg  [63:0]  slot_member_next;
    reg  [15:0]  active_next;
    reg          next_ready;
    reg          next_good;
    reg  [13:0]  size_next;
    reg          packet_ok;

    wire [3:0]  step_ctrl   = member_ctrl[4*set_index +: 4];
    wire [3:0]  step_sq     = member_sq[4*set_index +: 4];
    wire [7:0]  step_mfi2   = member_mfi2[8*set_index +: 8];
    wire        step_gid    = member_gid[set_index];
    wire        step_in     = capture_mask[set_index];
    wire        step_good   = member_good[set_index];
    wire        step_active = step_in && (step_ctrl == CTRL_FIXED || step_ctrl == CTRL_NORM
                                          || step_ctrl == CTRL_EOS);
    wire [15:0] step_slot   = 16'h1 << step_sq;
    wire [15:0] step_member = 16'h1 << set_index;
    wire [15:0] count_mask  = count[4] ? 16'hffff : (16'h1 << count[3:0]) - 1'b1;
    wire        set_step    = !cancel && !packet_end && set_busy;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            packet_end       <= 1'b0;
            set_busy         <= 1'b0;
            set_finish       <= 1'b0;
            set_index        <= 4'd0;
            seen             <= 16'h0;
            count            <= 5'd0;
            eos_count        <= 2'd0;
            eos_sq           <= 4'd0;
            any_fixed        <= 1'b0;
            any_handshake    <= 1'b0;
            reference_valid  <= 1'b0;
            reference_mfi2   <= 8'h00;
            reference_gid    <= 1'b0;
            mfi2_differs     <= 1'b0;
            gid_differs      <= 1'b0;
            all_good         <= 1'b0;
            any_member       <= 1'b0;
            slot_member_next <= 64'h0;
            active_next      <= 16'h0;
            next_ready       <= 1'b0;
            next_good        <= 1'b0;
            size_next        <= 14'd0;
            packet_ok        <= 1'b0;
            mfi2_mismatch    <= 1'b0;
            gid_mismatch     <= 1'b0;
            select_write     <= 16'h0;
            select_slots     <= 16'h0;
        end else if (clock_enable) begin
            packet_end    <= packet_crc;
            set_finish    <= 1'b0;
            mfi2_mismatch <= 1'b0;
            gid_mismatch  <= 1'b0;

            // The crossbar takes each member's next select bits a cycle after its step
            select_write  <= set_step ? step_member : 16'h0;
            select_slots  <= step_active ? step_slot : 16'h0;

            if (cancel) begin
                set_busy   <= 1'b0;
                next_ready <= 1'b0;
                packet_ok  <= 1'b0;
            end else if (packet_end) begin
                set_busy         <= 1'b1;
                set_index        <= 4'd0;
                seen             <= 16'h0;
                count            <= 5'd0;
                eos_count        <= 2'd0;
                any_fixed        <= 1'b0;
                any_handshake    <= 1'b0;
                reference_valid  <= 1'b0;
                mfi2_differs     <= 1'b0;
                gid_differs      <= 1'b0;
                all_good         <= 1'b1;
                any_member       <= 1'b0;
                slot_member_next <= 64'h0;
                next_ready       <= 1'b0;
            end else if (set_busy) begin
                set_index  <= set_index + 1'b1;
                set_busy   <= set_index != 4'd15;
                set_finish <= set_index == 4'd15;

                active_next[set_index] <= step_active;
                if (step_active) begin
                    seen          <= seen | step_slot;
                    count         <= count + 1'b1;
                    any_fixed     <= any_fixed || step_ctrl == CTRL_FIXED;
                    any_handshake <= any_handshake || step_ctrl != CTRL_FIXED;
                    slot_member_next[4*step_sq +: 4] <= set_index;
                    if (step_ctrl == CTRL_EOS) begin
                        eos_count <= eos_count == 2'd0 ? 2'd1 : 2'd2;
                        eos_sq    <= step_sq;
                    end
                end

                any_member <= any_member || step_in;
                all_good   <= all_good && (!step_in || step_good);
                if (step_in && step_good) begin
                    reference_valid <= 1'b1;
                    if (!reference_valid) begin
                        reference_mfi2 <= step_mfi2;
                        reference_gid  <= step_gid;
                    end else begin
                        mfi2_differs <= mfi2_differs || step_mfi2 != reference_mfi2;
                        gid_differs  <= gid_differs || step_gid != reference_gid;
                    end
                end
            end else if (set_finish) begin
                next_ready    <= 1'b1;
                // A FIXED group has no EOS. Otherwise exactly the highest SQ carries EOS,
                // because a lost EOS member would leave a set that still looks whole.
                next_good     <= count != 5'd0 && seen == count_mask
                                 && (any_fixed ? !any_handshake
                                               : eos_count == 2'd1 && {1'b0, eos_sq} == count - 1'b1);
                size_next     <= count * PAYLOAD_BYTES;
                mfi2_mismatch <= mfi2_differs;
                gid_mismatch  <= gid_differs;
                if (all_good && any_member && !mfi2_differs && !gid_differs)
                    packet_ok <= 1'b1;
            end
        end
    end

    // Apply at the first byte of a packet
    reg          set_valid;
    reg  [15:0]  active_set;
    reg  [63:0]  slot_member;
    reg  [4:0]   set_count;
    reg  [13:0]  set_size;
    reg          cn_ok;
    reg  [13:0]  cn_next;
    reg  [13:0]  applied_cn;
    reg          live;

    wire packet_start = group_start && stage_phase == 2'd0;
    wire apply        = packet_start && next_ready && packet_ok && !provision_change;
    // A member of the new set must still be read at this byte and must not
    // have been out of frame since the CRC byte. The reader judges a failure
    // against the applied set, so it may already have held such a member out
    // as idle, and only this refusal then drops the group.
    wire apply_good   = next_good && (active_next & (~member_in | left)) == 16'h0;
    wire set_after    = apply ? apply_good : set_valid;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            set_valid   <= 1'b0;
            active_set  <= 16'h0;
            slot_member <= 64'h0;
            set_count   <= 5'd0;
            set_size    <= 14'd0;
            applied_cn  <= 14'd0;
            live        <= 1'b0;
            bad_set     <= 1'b0;
            set_changed <= 1'b0;
            select_load <= 1'b0;
        end else if (clock_enable) begin
            bad_set     <= 1'b0;
            set_changed <= 1'b0;
            select_load <= apply && apply_good;

            if (cancel) begin
                set_valid <= 1'b0;
                live      <= 1'b0;
            end else begin
                if (apply) begin
                    if (apply_good) begin
                        set_valid   <= 1'b1;
                        active_set  <= active_next;
                        slot_member <= slot_member_next;
                        set_count   <= count;
                        set_size    <= size_next;
                        set_changed <= active_next != active_set || slot_member_next != slot_member;
                    end else begin
                        // The set stays valid until the reader drops, so the drop counts as one from aligned
                        bad_set <= 1'b1;
                    end
                end
                if (group_start) begin
                    applied_cn <= cn_next;
                    live       <= set_after && cn_ok && packet_ok;
                end
            end
        end
    end

    // Cn pass, one slot per cycle after each frame's JC bytes
    reg          jc_end;
    reg          cn_busy;
    reg          cn_fetch;
    reg  [3:0]   cn_index;
    reg          cn_found;
    reg  [3:0]   cn_winner;

    wire [3:0] cn_member = slot_member[4*cn_index +: 4];

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            stage_armed <= 1'b0;
            jc_end      <= 1'b0;
            cn_busy     <= 1'b0;
            cn_fetch    <= 1'b0;
            cn_index    <= 4'd0;
            cn_found    <= 1'b0;
            cn_winner   <= 4'd0;
            cn_ok       <= 1'b0;
            cn_next     <= 14'd0;
        end else if (clock_enable) begin
            jc_end   <= 1'b0;
            cn_fetch <= 1'b0;

            if (cancel) begin
                stage_armed <= 1'b0;
                cn_busy     <= 1'b0;
                cn_ok       <= 1'b0;
            end else begin
                if (jc_byte && stage_row == 2'd0)
                    stage_armed <= 1'b1;
                if (jc_byte && stage_armed && stage_row == 2'd2)
                    jc_end <= 1'b1;

                if (jc_end && set_valid) begin
                    cn_busy  <= 1'b1;
                    cn_index <= 4'd0;
                    cn_found <= 1'b0;
                end else if (cn_busy) begin
                    cn_index <= cn_index + 1'b1;
                    cn_busy  <= cn_index != 4'd15;
                    cn_fetch <= cn_index == 4'd15;
                    if (!cn_found && {1'b0, cn_index} < set_count && member_cn_good[cn_member]) begin
                        cn_found  <= 1'b1;
                        cn_winner <= cn_member;
                    end
                end

                // No good copy on any active member keeps the previous Cn
                if (cn_fetch && cn_found) begin
                    cn_next <= member_cn[14*cn_winner +: 14];
                    cn_ok   <= set_valid;
                end
            end
        end
    end

    // Column flags, in step with the two crossbar levels
    reg          valid_b;
    reg          payload_b;
    reg          payload_start_b;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            valid_b            <= 1'b0;
            payload_b          <= 1'b0;
            payload_start_b    <= 1'b0;
            column_valid       <= 1'b0;
            column_frame_start <= 1'b0;
            column_count       <= 5'd0;
            frame_size         <= 14'd0;
            frame_cn           <= 14'd0;
            group_live         <= 1'b0;
        end else if (clock_enable) begin
            valid_b            <= stage_valid;
            payload_b          <= payload_a;
            payload_start_b    <= payload_start_a;
            column_valid       <= valid_b && payload_b && running;
            column_frame_start <= valid_b && payload_start_b && running;
            column_count       <= set_count;
            frame_size         <= set_size;
            frame_cn           <= applied_cn;
            group_live         <= live && running;
        end
    end

    assign aligned        = running && packet_ok && set_valid && cn_ok;
    assign active_members = set_valid ? active_set : 16'h0;

`ifndef SYNTHESIS
    // Both passes must end before the next frame's first byte reaches
    // stage A, which holds for frames of 32 columns or more.
    // Data flops have no reset, so checks start one cycle after the core
    // reset ends.
    reg checks_on;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset)
            checks_on <= 1'b0;
        else
            checks_on <= 1'b1;
    end

    always @(posedge core_clock) begin
        if (checks_on && group_start && (set_busy || set_finish || packet_end || cn_busy || cn_fetch || jc_end))
            $error("group_resequencer %0d: frame start while a set or Cn pass is running", GROUP_INDEX);
    end

    initial begin
        if ((FRAME_COLUMNS & (FRAME_COLUMNS - 1)) != 0 || FRAME_COLUMNS < 64)
            $fatal(1, "group_resequencer %0d: FRAME_COLUMNS must be a power of two, 64 or more", GROUP_INDEX);
    end
`endif

`ifndef SYNTHESIS
    // every flop behind the gate
    wire [$bits({
        enable_delay, included_delay, position_delay, position_read, stage_valid,
        stage_vcoh, stage_jc, payload_a, payload_start_a, frame_start_a, stage_row,
        stage_phase, capture_mask, left, packet_end, set_busy, set_finish, set_index,
        seen, count, eos_count, eos_sq, any_fixed, any_handshake, reference_valid,
        reference_mfi2, reference_gid, mfi2_differs, gid_differs, all_good, any_member,
        slot_member_next, active_next, next_ready, next_good, size_next, packet_ok,
        mfi2_mismatch, gid_mismatch, select_write, select_slots, set_valid, active_set,
        slot_member, set_count, set_size, applied_cn, live, bad_set, set_changed,
        select_load, stage_armed, jc_end, cn_busy, cn_fetch, cn_index, cn_found,
        cn_winner, cn_ok, cn_next, valid_b, payload_b, payload_start_b, column_valid,
        column_frame_start, column_count, frame_size, frame_cn, group_live
    })-1:0] gated_state = {
        enable_delay, included_delay, position_delay, position_read, stage_valid,
        stage_vcoh, stage_jc, payload_a, payload_start_a, frame_start_a, stage_row,
        stage_phase, capture_mask, left, packet_end, set_busy, set_finish, set_index,
        seen, count, eos_count, eos_sq, any_fixed, any_handshake, reference_valid,
        reference_mfi2, reference_gid, mfi2_differs, gid_differs, all_good, any_member,
        slot_member_next, active_next, next_ready, next_good, size_next, packet_ok,
        mfi2_mismatch, gid_mismatch, select_write, select_slots, set_valid, active_set,
        slot_member, set_count, set_size, applied_cn, live, bad_set, set_changed,
        select_load, stage_armed, jc_end, cn_busy, cn_fetch, cn_index, cn_found,
        cn_winner, cn_ok, cn_next, valid_b, payload_b, payload_start_b, column_valid,
        column_frame_start, column_count, frame_size, frame_cn, group_live
    };

    clock_gate_check #(.WIDTH($bits(gated_state))) gate_check (
        .clock (core_clock),
        .reset (core_reset),
        .enable(awake),
        .state (gated_state)
    );
`endif

endmodule
