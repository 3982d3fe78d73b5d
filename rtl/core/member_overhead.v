// Overhead decoder of one member
//
// The member decodes its own VCOH packet and JC bytes from the bytes that its
// group reads, and keeps the pending entry and the Cn copy that the group's
// resequencer collects after each packet and frame. The group field is taken
// with every read and travels with the byte to stage A, where it picks the
// read stage of the group that made the read. A byte read for one group is
// therefore never decoded against another group's stage while the host moves
// the member.
module member_overhead (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        awake,

    input  wire [1:0]  group,
    input  wire        included,
    input  wire        read_enable,
    input  wire [7:0]  read_data,
    input  wire        read_parity_error,

    input  wire [3:0]  stage_valid,
    input  wire [3:0]  stage_vcoh,
    input  wire [3:0]  stage_jc,
    input  wire [7:0]  stage_row,
    input  wire [7:0]  stage_phase,
    input  wire [3:0]  stage_armed,
    input  wire [3:0]  group_running,
    input  wire [3:0]  group_provisioned,
    input  wire [3:0]  group_active,

    output reg  [31:0] group_data,
    output reg  [3:0]  next_owner,

    output reg  [3:0]  pending_ctrl,
    output reg  [3:0]  pending_sq,
    output reg  [7:0]  pending_mfi2,
    output reg         pending_gid,
    output reg         packet_good,
    output wire [13:0] cn,
    output reg         cn_good,
    output reg         vcoh_error,
    output reg         jc_error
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

    localparam [3:0] CTRL_IDLE = 4'h5;
    localparam [3:0] CTRL_DNU  = 4'hf;

    // Group and inclusion of each read, R to stage A
    reg  [3:0] owner_read;
    reg  [3:0] owner;
    reg  [2:0] included_delay;
    reg  [1:0] read_delay;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            owner_read     <= 4'h0;
            next_owner     <= 4'h0;
            owner          <= 4'h0;
            included_delay <= 3'b000;
            read_delay     <= 2'b00;
        end else if (clock_enable) begin
            owner_read     <= 4'h1 << group;
            next_owner     <= owner_read;
            owner          <= next_owner;
            included_delay <= {included_delay[1:0], included};
            read_delay     <= {read_delay[0], read_enable};
        end
    end

    // Byte of the member's own read
    reg [7:0] data;
    reg       parity;

    always @(posedge gated_clock) if (clock_enable) begin
        if (read_delay[1]) begin
            data   <= read_data;
            parity <= read_parity_error;
        end
    end

    // The crossbar gets a copy of the byte per group, kept apart so that each
    // copy is placed by its own group's plane. One register feeding all four
    // planes made 128 nets of 69 loads across the core, which the router
    // spent a large share of its rip-up work on.
    genvar copy;

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : data_copy
            (* keep *)
            always @(posedge gated_clock) if (clock_enable) begin
                if (read_delay[1])
                    group_data[8*copy +: 8] <= read_data;
            end
        end
    endgenerate

    // Stage of the owning group
    wire       valid       = |(owner & stage_valid);
    wire       vcoh        = |(owner & stage_vcoh);
    wire       jc          = |(owner & stage_jc);
    wire       armed       = |(owner & stage_armed);
    wire       running     = |(owner & group_running);
    wire       provisioned = |(owner & group_provisioned);
    wire       active      = |(owner & group_active);
    wire [1:0] row         = ({2{owner[0]}} & stage_row[1:0])   | ({2{owner[1]}} & stage_row[3:2])
                           | ({2{owner[2]}} & stage_row[5:4])   | ({2{owner[3]}} & stage_row[7:6]);
    wire [1:0] phase       = ({2{owner[0]}} & stage_phase[1:0]) | ({2{owner[1]}} & stage_phase[3:2])
                           | ({2{owner[2]}} & stage_phase[5:4]) | ({2{owner[3]}} & stage_phase[7:6]);

    wire member_in   = included_delay[2] && provisioned;
    wire vcoh_byte   = valid && vcoh;
    wire vcoh_first  = phase == 2'd0 && row == 2'd0;
    wire vcoh_last   = phase == 2'd3 && row == 2'd2;
    wire jc_byte     = valid && jc;
    wire jc_last     = jc_byte && armed && row == 2'd2;

    // CRC step, shared by the VCOH and JC columns, which never arrive together
    reg  [7:0] vcoh_crc;
    reg  [7:0] jc_crc;
    wire [7:0] crc_next;
    wire [7:0] crc_state = vcoh ? (vcoh_first ? 8'h00 : vcoh_crc)
                                : (row == 2'd0 ? 8'h00 : jc_crc);

    crc8 step (
        .crc  (crc_state),
        .data (data),
        .next (crc_next)
    );

    wire crc_zero = crc_next == 8'h00;

    // Field capture
    reg        capturing;
    reg        packet_flawed;
    reg  [7:0] mfi2_capture;
    reg  [3:0] ctrl_capture;
    reg  [3:0] sq_capture;
    reg        gid_capture;
    reg        jc_flawed;
    reg  [5:0] cn_high;
    reg  [7:0] cn_low;

    wire good_now  = capturing && member_in && !packet_flawed && !parity && crc_zero;
    wire copy_good = !jc_flawed && !parity && crc_zero;

    always @(posedge gated_clock) if (clock_enable) begin
        if (vcoh_byte) begin
            vcoh_crc      <= crc_next;
            packet_flawed <= (packet_flawed && !vcoh_first) || parity;
            if (vcoh_first)
                mfi2_capture <= data;
            if (phase == 2'd0 && row == 2'd1) begin
                ctrl_capture <= data[7:4];
                sq_capture   <= data[3:0];
            end
            if (phase == 2'd0 && row == 2'd2)
                gid_capture <= data[7];
        end
        if (jc_byte) begin
            jc_crc    <= crc_next;
            jc_flawed <= (jc_flawed && row != 2'd0) || parity;
            if (row == 2'd0)
                cn_high <= data[5:0];
            if (row == 2'd1)
                cn_low <= data;
        end
    end

    assign cn = {cn_high, cn_low};

    // Pending entry and error pulses
    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            capturing    <= 1'b0;
            pending_ctrl <= CTRL_IDLE;
            pending_sq   <= 4'h0;
            pending_mfi2 <= 8'h00;
            pending_gid  <= 1'b0;
            packet_good  <= 1'b0;
            cn_good      <= 1'b0;
            vcoh_error   <= 1'b0;
            jc_error     <= 1'b0;
        end else if (clock_enable) begin
            vcoh_error <= 1'b0;
            jc_error   <= 1'b0;

            // A packet counts only from its first byte, so the one that
            // straddles a reader restart is never taken.
            if (!running || !member_in)
                capturing <= 1'b0;
            else if (vcoh_byte && vcoh_first)
                capturing <= 1'b1;

            // A bad packet leaves the fields as they were. A member outside
            // the reader is entered as DNU, since its stale entry could still
            // mark it active.
            if (vcoh_byte && vcoh_last) begin
                packet_good <= good_now;
                vcoh_error  <= capturing && member_in && !good_now;
                if (provisioned && !member_in) begin
                    pending_ctrl <= CTRL_DNU;
                end else if (good_now) begin
                    pending_ctrl <= ctrl_capture;
                    pending_sq   <= sq_capture;
                    pending_mfi2 <= mfi2_capture;
                    pending_gid  <= gid_capture;
                end
            end

            if (jc_last) begin
                cn_good  <= copy_good;
                jc_error <= active && !copy_good;
            end
        end
    end

`ifndef SYNTHESIS
    // every flop behind the gate
    wire [$bits({
        owner_read, next_owner, owner, included_delay, read_delay, data, group_data, parity,
        vcoh_crc, packet_flawed, mfi2_capture, ctrl_capture, sq_capture, gid_capture,
        jc_crc, jc_flawed, cn_high, cn_low, capturing, pending_ctrl, pending_sq,
        pending_mfi2, pending_gid, packet_good, cn_good, vcoh_error, jc_error
    })-1:0] gated_state = {
        owner_read, next_owner, owner, included_delay, read_delay, data, group_data, parity,
        vcoh_crc, packet_flawed, mfi2_capture, ctrl_capture, sq_capture, gid_capture,
        jc_crc, jc_flawed, cn_high, cn_low, capturing, pending_ctrl, pending_sq,
        pending_mfi2, pending_gid, packet_good, cn_good, vcoh_error, jc_error
    };

    clock_gate_check #(.WIDTH($bits(gated_state))) gate_check (
        .clock (core_clock),
        .reset (core_reset),
        .enable(awake),
        .state (gated_state)
    );
`endif

endmodule
