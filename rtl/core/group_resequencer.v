// Group resequencer and resize control, one per group
//
// The resequencer takes the aligned bytes of all members, decodes the VCOH
// packet and the JC bytes of its own members and hands every payload column to
// the demapper in sequence order. A packet's CRC byte writes the pending table,
// a serial pass over the table builds the next active set with its crossbar
// selects, and the set is applied when the first byte of the next packet
// reaches the crossbar. Cn is chosen by a second serial pass after each frame's
// JC bytes and is applied with the next frame.
module group_resequencer #(
    parameter FRAME_COLUMNS = 256,
    parameter GROUP_INDEX   = 0,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire                     core_clock,
    input  wire                     core_reset,

    input  wire                     read_enable,
    // only MFAS mod 4 and the byte position matter here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [EXTENDED_BITS-1:0] read_position,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0]             read_data,
    input  wire [15:0]              read_parity_error,
    input  wire [15:0]              provisioned,
    input  wire [15:0]              included,
    input  wire                     running,

    output reg                      column_valid,
    output reg                      column_frame_start,
    output reg  [127:0]             column_data,
    output reg  [4:0]               column_count,
    output reg  [13:0]              frame_cn,
    output reg  [13:0]              frame_size,
    output reg                      group_live,

    output wire                     aligned,
    output wire [15:0]              active_members,
    output reg                      bad_set,
    output reg                      mfi2_mismatch,
    output reg                      gid_mismatch,
    output reg                      set_changed,
    output reg  [15:0]              vcoh_error,
    output reg  [15:0]              jc_error,
    output wire [63:0]              member_ctrl,
    output wire [63:0]              member_sq,
    output wire [15:0]              member_gid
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
    localparam [3:0] CTRL_IDLE  = 4'h5;
    localparam [3:0] CTRL_DNU   = 4'hf;

    integer i;
    integer s;
    genvar  g;
    genvar  m;

    // Deskew read latency
    reg  [1:0]    enable_delay;
    reg  [POSITION_BITS+1:0] position_delay;
    reg  [POSITION_BITS+1:0] position_read;

    // The core gates each member's read with its included bit, so the mask
    // follows the data through the read latency and the input stage.
    reg  [47:0]   included_delay;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            enable_delay   <= 2'b00;
            included_delay <= 48'h0;
        end else begin
            enable_delay   <= {enable_delay[0], read_enable & running};
            included_delay <= {included_delay[31:0], included};
        end
    end

    wire [15:0] member_in = provisioned & included_delay[47:32];

    always @(posedge core_clock) begin
        position_delay <= read_position[POSITION_BITS+1:0];
        position_read  <= position_delay;
    end

    wire [COLUMN_BITS-1:0] read_column = position_read[COLUMN_BITS-1:0];
    wire [1:0]             read_row    = position_read[POSITION_BITS-1:COLUMN_BITS];
    wire [1:0]             read_phase  = position_read[POSITION_BITS+1:POSITION_BITS];

    // Input stage
    reg          valid_a;
    reg          vcoh_a;
    reg          jc_a;
    reg          payload_a;
    reg          payload_start_a;
    reg          frame_start_a;
    reg  [1:0]   row_a;
    reg  [1:0]   phase_a;
    reg  [127:0] data_a;
    reg  [15:0]  parity_a;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            valid_a         <= 1'b0;
            vcoh_a          <= 1'b0;
            jc_a            <= 1'b0;
            payload_a       <= 1'b0;
            payload_start_a <= 1'b0;
            frame_start_a   <= 1'b0;
            row_a           <= 2'd0;
            phase_a         <= 2'd0;
        end else begin
            valid_a         <= enable_delay[1] & running;
            vcoh_a          <= read_column == VCOH_COLUMN && read_row != 2'd3;
            jc_a            <= read_column == JC_COLUMN && read_row != 2'd3;
            payload_a       <= read_column >= PAYLOAD_COLUMN;
            payload_start_a <= read_column == PAYLOAD_COLUMN && read_row == 2'd0;
            frame_start_a   <= read_column == {COLUMN_BITS{1'b0}} && read_row == 2'd0;
            row_a           <= read_row;
            phase_a         <= read_phase;
        end
    end

    // Loading on the group's own read keeps synthesis from merging the four
    // groups' copies into one register set, whose fanout to every crossbar
    // congested the routing.
    always @(posedge core_clock) begin
        if (enable_delay[1]) begin
            data_a   <= read_data;
            parity_a <= read_parity_error;
        end
    end

    wire vcoh_byte   = valid_a && vcoh_a;
    wire vcoh_first  = phase_a == 2'd0 && row_a == 2'd0;
    wire vcoh_last   = phase_a == 2'd3 && row_a == 2'd2;
    wire jc_byte     = valid_a && jc_a;
    wire group_start = valid_a && frame_start_a;

    // VCOH packet of each member
    reg  [127:0] vcoh_crc;
    reg  [15:0]  capturing;
    reg  [15:0]  packet_flawed;
    reg  [127:0] mfi2_capture;
    reg  [63:0]  ctrl_capture;
    reg  [63:0]  sq_capture;
    reg  [15:0]  gid_capture;

    reg  [127:0] pending_mfi2;
    reg  [63:0]  pending_ctrl;
    reg  [63:0]  pending_sq;
    reg  [15:0]  pending_gid;
    reg  [15:0]  vcoh_good;
    reg          packet_end;

    wire [15:0]  packet_good;

    // JC bytes of each member
    reg  [127:0] jc_crc;
    reg  [15:0]  jc_flawed;
    reg  [95:0]  cn_high;
    reg  [127:0] cn_low;
    reg  [15:0]  jc_good;
    reg          jc_armed;
    reg          jc_end;

    wire [15:0]  copy_good;

    // Applied set
    reg          set_valid;
    reg  [15:0]  active_set;
    reg  [63:0]  slot_member;
    reg  [255:0] select;
    reg  [4:0]   set_count;
    reg  [13:0]  set_size;

    generate
        for (g = 0; g < 16; g = g + 1) begin : member
            wire [7:0] data = data_a[8*g +: 8];

            // Column 15 and column 16 never arrive together, so one CRC step serves both
            wire [7:0] crc_state = vcoh_a ? (vcoh_first ? 8'h00 : vcoh_crc[8*g +: 8])
                                          : (row_a == 2'd0 ? 8'h00 : jc_crc[8*g +: 8]);
            wire [7:0] crc_next;

            crc8 step (
                .crc  (crc_state),
                .data (data),
                .next (crc_next)
            );

            wire crc_zero = crc_next == 8'h00;

            assign packet_good[g] = capturing[g] && member_in[g] && !packet_flawed[g] && !parity_a[g] && crc_zero;
            assign copy_good[g]   = !jc_flawed[g] && !parity_a[g] && crc_zero;

            always @(posedge core_clock) begin
                if (vcoh_byte) begin
                    vcoh_crc[8*g +: 8] <= crc_next;
                    packet_flawed[g]   <= (packet_flawed[g] && !vcoh_first) || parity_a[g];
                    if (vcoh_first)
                        mfi2_capture[8*g +: 8] <= data;
                    if (phase_a == 2'd0 && row_a == 2'd1) begin
                        ctrl_capture[4*g +: 4] <= data[7:4];
                        sq_capture[4*g +: 4]   <= data[3:0];
                    end
                    if (phase_a == 2'd0 && row_a == 2'd2)
                        gid_capture[g] <= data[7];
                end
                if (jc_byte) begin
                    jc_crc[8*g +: 8]   <= crc_next;
                    jc_flawed[g]     <= (jc_flawed[g] && row_a != 2'd0) || parity_a[g];
                    if (row_a == 2'd0)
                        cn_high[6*g +: 6] <= data[5:0];
                    if (row_a == 2'd1)
                        cn_low[8*g +: 8] <= data;
                end
            end

            always @(posedge core_clock or posedge core_reset) begin
                if (core_reset) begin
                    capturing[g]           <= 1'b0;
                    vcoh_good[g]           <= 1'b0;
                    vcoh_error[g]          <= 1'b0;
                    pending_ctrl[4*g +: 4] <= CTRL_IDLE;
                    pending_sq[4*g +: 4]   <= 4'h0;
                    pending_mfi2[8*g +: 8] <= 8'h00;
                    pending_gid[g]         <= 1'b0;
                    jc_good[g]             <= 1'b0;
                    jc_error[g]            <= 1'b0;
                end else begin
                    vcoh_error[g] <= 1'b0;
                    jc_error[g]   <= 1'b0;

                    if (!running || !member_in[g])
                        capturing[g] <= 1'b0;
                    else if (vcoh_byte && vcoh_first)
                        capturing[g] <= 1'b1;

                    // A bad packet leaves the member's pending entry as it was. A member
                    // outside the reader is entered as DNU, since its stale entry could
                    // still mark it active.
                    if (vcoh_byte && vcoh_last) begin
                        vcoh_good[g]  <= packet_good[g];
                        vcoh_error[g] <= capturing[g] && member_in[g] && !packet_good[g];
                        if (provisioned[g] && !member_in[g]) begin
                            pending_ctrl[4*g +: 4] <= CTRL_DNU;
                        end else if (packet_good[g]) begin
                            pending_ctrl[4*g +: 4] <= ctrl_capture[4*g +: 4];
                            pending_sq[4*g +: 4]   <= sq_capture[4*g +: 4];
                            pending_mfi2[8*g +: 8] <= mfi2_capture[8*g +: 8];
                            pending_gid[g]         <= gid_capture[g];
                        end
                    end

                    if (jc_byte && jc_armed && row_a == 2'd2) begin
                        jc_good[g]  <= copy_good[g];
                        jc_error[g] <= set_valid && active_set[g] && !copy_good[g];
                    end
                end
            end
        end
    endgenerate

    // Set pass, one member per cycle after each packet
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
    reg  [255:0] select_next;
    reg  [63:0]  slot_member_next;
    reg  [15:0]  active_next;
    reg          next_ready;
    reg          next_good;
    reg  [13:0]  size_next;
    reg          packet_ok;

    wire [3:0]  step_ctrl   = pending_ctrl[4*set_index +: 4];
    wire [3:0]  step_sq     = pending_sq[4*set_index +: 4];
    wire [7:0]  step_mfi2   = pending_mfi2[8*set_index +: 8];
    wire        step_gid    = pending_gid[set_index];
    wire        step_in     = member_in[set_index];
    wire        step_good   = vcoh_good[set_index];
    wire        step_active = step_in && (step_ctrl == CTRL_FIXED || step_ctrl == CTRL_NORM
                                          || step_ctrl == CTRL_EOS);
    wire [15:0] step_slot   = 16'h1 << step_sq;
    wire [15:0] step_member = 16'h1 << set_index;
    wire [15:0] count_mask  = count[4] ? 16'hffff : (16'h1 << count[3:0]) - 1'b1;

    always @(posedge core_clock or posedge core_reset) begin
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
            select_next      <= 256'h0;
            slot_member_next <= 64'h0;
            active_next      <= 16'h0;
            next_ready       <= 1'b0;
            next_good        <= 1'b0;
            size_next        <= 14'd0;
            packet_ok        <= 1'b0;
            mfi2_mismatch    <= 1'b0;
            gid_mismatch     <= 1'b0;
        end else begin
            packet_end    <= vcoh_byte && vcoh_last;
            set_finish    <= 1'b0;
            mfi2_mismatch <= 1'b0;
            gid_mismatch  <= 1'b0;

            if (!running) begin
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
                for (s = 0; s < 16; s = s + 1) begin
                    for (i = 0; i < 16; i = i + 1) begin
                        if (step_member[i])
                            select_next[16*s + i] <= step_active && step_slot[s];
                    end
                end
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
    reg          cn_ok;
    reg  [13:0]  cn_next;
    reg  [13:0]  applied_cn;
    reg          live;

    wire packet_start = group_start && phase_a == 2'd0;
    wire apply        = packet_start && next_ready && packet_ok;
    // A member excluded by the reader after the set pass must not carry payload
    wire apply_good   = next_good && (active_next & ~member_in) == 16'h0;
    wire set_after    = apply ? apply_good : set_valid;

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            set_valid   <= 1'b0;
            active_set  <= 16'h0;
            slot_member <= 64'h0;
            select      <= 256'h0;
            set_count   <= 5'd0;
            set_size    <= 14'd0;
            applied_cn  <= 14'd0;
            live        <= 1'b0;
            bad_set     <= 1'b0;
            set_changed <= 1'b0;
        end else begin
            bad_set     <= 1'b0;
            set_changed <= 1'b0;

            if (!running) begin
                set_valid <= 1'b0;
                live      <= 1'b0;
            end else begin
                if (apply) begin
                    if (apply_good) begin
                        set_valid   <= 1'b1;
                        active_set  <= active_next;
                        slot_member <= slot_member_next;
                        select      <= select_next;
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
    reg          cn_busy;
    reg          cn_fetch;
    reg  [3:0]   cn_index;
    reg          cn_found;
    reg  [3:0]   cn_winner;

    wire [3:0] cn_member = slot_member[4*cn_index +: 4];

    always @(posedge core_clock or posedge core_reset) begin
        if (core_reset) begin
            jc_armed  <= 1'b0;
            jc_end    <= 1'b0;
            cn_busy   <= 1'b0;
            cn_fetch  <= 1'b0;
            cn_index  <= 4'd0;
            cn_found  <= 1'b0;
            cn_winner <= 4'd0;
            cn_ok     <= 1'b0;
            cn_next   <= 14'd0;
        end else begin
            jc_end   <= 1'b0;
            cn_fetch <= 1'b0;

            if (!running) begin
                jc_armed <= 1'b0;
                cn_busy  <= 1'b0;
                cn_ok    <= 1'b0;
            end else begin
                if (jc_byte && row_a == 2'd0)
                    jc_armed <= 1'b1;
                if (jc_byte && jc_armed && row_a == 2'd2)
                    jc_end <= 1'b1;

                if (jc_end && set_valid) begin
                    cn_busy  <= 1'b1;
                    cn_index <= 4'd0;
                    cn_found <= 1'b0;
                end else if (cn_busy) begin
                    cn_index <= cn_index + 1'b1;
                    cn_busy  <= cn_index != 4'd15;
                    cn_fetch <= cn_index == 4'd15;
                    if (!cn_found && {1'b0, cn_index} < set_count && jc_good[cn_member]) begin
                        cn_found  <= 1'b1;
                        cn_winner <= cn_member;
                    end
                end

                // No good copy on any active member keeps the previous Cn
                if (cn_fetch && cn_found) begin
                    cn_next <= {cn_high[6*cn_winner +: 6], cn_low[8*cn_winner +: 8]};
                    cn_ok   <= set_valid;
                end
            end
        end
    end

    // Crossbar, two levels of eight members
    reg          valid_b;
    reg          payload_b;
    reg          payload_start_b;
    reg  [255:0] half_column;

    generate
        for (g = 0; g < 128; g = g + 1) begin : column_bit
            wire [15:0] taken;

            for (m = 0; m < 16; m = m + 1) begin : member
                assign taken[m] = data_a[8*m + g%8] & select[16*(g/8) + m];
            end

            always @(posedge core_clock) begin
                half_column[2*g]     <= |taken[7:0];
                half_column[2*g + 1] <= |taken[15:8];
                column_data[g]       <= half_column[2*g] | half_column[2*g + 1];
            end
        end
    endgenerate

    always @(posedge core_clock or posedge core_reset) begin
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
        end else begin
            valid_b            <= valid_a;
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
    assign member_ctrl    = pending_ctrl;
    assign member_sq      = pending_sq;
    assign member_gid     = pending_gid;

`ifndef SYNTHESIS
    // Both passes must end before the next frame's first byte reaches the
    // crossbar, which holds for frames of 32 columns or more.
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

endmodule
