// Group reader, one per group
//
// The reader holds one extended read position for all members of its group and
// advances it only while every included member has written the guard beyond it.
// Distances are signed and lag the position by a few cycles, so the threshold
// carries that lag as well. A scanner visits one member per cycle, in step
// with the other readers, and gathers over a round of 16 cycles the skew and
// latency, the start frame, the readmission of an idle member that failed
// while the group was up, and each member's peak delay sample.
module group_reader #(
    parameter FRAME_COLUMNS = 256,
    parameter GROUP_INDEX   = 0,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire                        core_clock,
    input  wire                        core_reset,
    input  wire                        awake,

    input  wire [15:0]                 member_provisioned,
    input  wire [31:0]                 member_group,
    input  wire [3:0]                  scan_index,

    input  wire [15:0]                 in_frame,
    input  wire [16*EXTENDED_BITS-1:0] write_position,
    input  wire [16*EXTENDED_BITS-1:0] start_position,

    input  wire [15:0]                 active_members,
    input  wire                        group_aligned,
    input  wire                        bad_set,
    input  wire                        mfi2_mismatch,
    input  wire                        gid_mismatch,
    input  wire                        client_overflow,

    output reg                         read_enable,
    output reg  [EXTENDED_BITS-1:0]    read_position,
    output reg                         running,
    output wire                        aligned,
    output reg  [15:0]                 provisioned,
    output reg  [15:0]                 included,
    output wire [15:0]                 member_ok,
    output wire                        provision_change,

    output reg                         drop,
    output reg                         aligned_drop,
    output reg                         overflow,
    output reg  [9:0]                  drop_cause,
    output wire [31:0]                 held,
    output reg  [EXTENDED_BITS-1:0]    skew,
    output reg  [EXTENDED_BITS-1:0]    latency,
    output reg  [EXTENDED_BITS-2:0]    peak_sample
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    // Clock gate, shut while the group has no member and its reader is stopped
    wire gated_clock;
    wire clock_enable;

    clock_gate gate (
        .clock       (core_clock),
        .enable      (awake),
        .test_enable (1'b0),
        .gated_clock (gated_clock),
        .clock_enable(clock_enable)
    );

    localparam EB            = EXTENDED_BITS;
    localparam FRAME_BYTES   = 4 * FRAME_COLUMNS;

    // Distances in bytes
    localparam GUARD            = 64;
    localparam DISTANCE_LATENCY = 3;
`ifdef BREAK_READER_GUARD
    // Broken on purpose, for the testbench to see its read-after-write check fire
    localparam THRESHOLD        = 0;
`else
    localparam THRESHOLD        = GUARD + DISTANCE_LATENCY;
`endif
    localparam BUFFER_BYTES     = 16384;
    localparam OVERFLOW_LIMIT   = BUFFER_BYTES - 256;
    localparam SKEW_LIMIT       = 15360;
    localparam SCAN_ALLOWANCE   = 24;
    localparam HOLD_MARGIN      = 48;
    localparam HOLD_LIMIT       = 512;
    localparam GRACE_BITS       = 14;
    localparam SKEW_WAIT_BITS   = 13;

    localparam [EB-1:0] THRESHOLD_VALUE = THRESHOLD;
    localparam [EB-1:0] OVERFLOW_VALUE  = OVERFLOW_LIMIT;
    localparam [EB-1:0] SKEW_VALUE      = SKEW_LIMIT;
    localparam [EB-1:0] HOLD_VALUE      = HOLD_MARGIN;
    localparam [EB-1:0] HOLD_LIMIT_VALUE = HOLD_LIMIT;
    localparam [EB-1:0] READMIT_VALUE   = THRESHOLD + SCAN_ALLOWANCE;
    localparam [EB-1:0] BUFFER_VALUE    = BUFFER_BYTES;
    localparam [EB-1:0] FRAME_ROUNDING  = FRAME_BYTES - 1;
    localparam [EB-1:0] FRAME_MASK      = ~FRAME_ROUNDING;
    localparam [1:0]    GROUP_NUMBER    = GROUP_INDEX;

    localparam [1:0] STOPPED = 2'd0;
    localparam [1:0] SEEKING = 2'd1;
    localparam [1:0] READING = 2'd2;

    localparam [2:0] SETTLE_CYCLES  = 3'd4;
    localparam [6:0] HOLDOFF_CYCLES = 7'd64;
    localparam [6:0] STEADY_CYCLES  = 7'd64;

    integer i;
    integer index;
    integer slot;
    integer k;
    integer r;
    genvar  g;

    // Unsigned value >= constant limit as plain logic, because yosys would
    // otherwise spend a carry chain on every one of these comparisons.
    function at_least;
        input [EB-1:0] value;
        input [EB-1:0] limit;
        integer b;
        begin
            at_least = 1'b1;
            for (b = 0; b < EB; b = b + 1)
                at_least = limit[b] ? value[b] & at_least : value[b] | at_least;
        end
    endfunction

    reg  [1:0]    state;
    reg  [EB-1:0] position;
    reg  [15:0]   excluded;

    // Member configuration
    wire [15:0] provisioned_next;

    generate
        for (g = 0; g < 16; g = g + 1) begin : member
            assign provisioned_next[g] = member_provisioned[g] && member_group[2*g +: 2] == GROUP_NUMBER;
        end
    endgenerate

    assign provision_change = provisioned_next != provisioned;

    // Distance pipeline
    reg  [16*EB-1:0] write_sample;
    reg  [15:0]      frame_sample;
    reg  [16*EB-1:0] distance;
    reg  [15:0]      ahead;
    reg  [15:0]      overrun;
    reg              advance_ok;
    reg              any_overrun;

    always @(posedge gated_clock) if (clock_enable) begin
        write_sample <= write_position;
        for (i = 0; i < 16; i = i + 1) begin
            distance[i*EB +: EB] <= write_sample[i*EB +: EB] - position;
            ahead[i]             <= !distance[i*EB + EB-1] && at_least(distance[i*EB +: EB], THRESHOLD_VALUE);
            overrun[i]           <= !distance[i*EB + EB-1] && at_least(distance[i*EB +: EB], OVERFLOW_VALUE);
        end
    end

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            frame_sample <= 16'h0;
            advance_ok   <= 1'b0;
            any_overrun  <= 1'b0;
        end else if (clock_enable) begin
            frame_sample <= in_frame;
            advance_ok   <= &(ahead | ~included);
            any_overrun  <= |(overrun & included);
        end
    end

    // Scanner, one member per cycle
    reg  [3:0]    scan_member;
    reg  [EB-1:0] scan_reference;
    reg  [EB-1:0] scan_start;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset)
            scan_member <= 4'd0;
        else if (clock_enable)
            scan_member <= scan_index;
    end

    // One snapshot of every write position and of the reader serves a whole
    // round, so skew and distances are those of a single instant even though
    // the members are visited 16 cycles apart.
    reg  [16*EB-1:0] write_snapshot;
    reg  [15:0]      frame_snapshot;
    reg  [EB-1:0]    snapshot_reference;
    reg  [EB-1:0]    scan_write;
    reg              scan_snapshot_frame;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            frame_snapshot      <= 16'h0;
            scan_snapshot_frame <= 1'b0;
        end else if (clock_enable) begin
            if (scan_index == 4'd15)
                frame_snapshot <= in_frame;
            scan_snapshot_frame <= frame_snapshot[scan_index];
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        if (scan_index == 4'd15) begin
            write_snapshot     <= write_position;
            snapshot_reference <= position;
        end
        scan_write     <= write_snapshot[scan_index*EB +: EB];
        scan_reference <= snapshot_reference;
        scan_start     <= start_position[scan_index*EB +: EB];
    end

    reg  [15:0] aged;
    reg  [15:0] steady;

    wire [EB-1:0] scan_distance = scan_write - scan_reference;
    wire [EB-1:0] start_offset  = scan_start - scan_reference;
    wire [EB-1:0] age           = scan_write - scan_start;
    wire          scan_aged    = !age[EB-1] && at_least(age, BUFFER_VALUE);
    wire          scan_far     = scan_distance[EB-1] != scan_distance[EB-2];
    // A member counts only in a snapshot taken while it was in frame, since its
    // frozen write position from before a failure means nothing.
    wire          scan_frame   = frame_sample[scan_member] && scan_snapshot_frame;
    wire          scan_fresh   = !aged[scan_member];
    wire [15:0]   scan_select  = 16'h1 << scan_member;
    wire          considered   = provisioned[scan_member]
                                 && (running ? included[scan_member] : scan_frame);

    // A start position only counts until the member has written a whole buffer
    // past it, because older values alias on the extended ring. The snapshot
    // can predate a new start by a round, which gives a negative age that must
    // not count as old.
    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            aged   <= 16'h0;
            steady <= 16'h0;
        end else if (clock_enable) begin
            for (index = 0; index < 16; index = index + 1) begin
                if (!frame_sample[index]) begin
                    aged[index]   <= 1'b0;
                    steady[index] <= 1'b0;
                end else if (scan_select[index] && scan_snapshot_frame) begin
                    steady[index] <= 1'b1;
                    if (scan_aged)
                        aged[index] <= 1'b1;
                end
            end
        end
    end

    // Round accumulation
    wire round_first = scan_member == 4'd0;
    wire round_last  = scan_member == 4'd15;

    reg           acc_any;
    reg           acc_far;
    reg  [EB-1:0] acc_min;
    reg  [EB-1:0] acc_max;
    reg  [EB-1:0] acc_anchor;
    reg           acc_start_any;
    reg  [EB-1:0] acc_start;

    wire acc_open   = acc_any && !round_first;
    wire start_open = acc_start_any && !round_first;
    wire is_lower   = !acc_open || $signed(scan_distance) < $signed(acc_min);
    wire is_higher  = !acc_open || $signed(scan_distance) > $signed(acc_max);
    wire is_later   = !start_open || $signed(start_offset) > $signed(acc_start);

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            acc_any       <= 1'b0;
            acc_far       <= 1'b0;
            acc_start_any <= 1'b0;
            acc_min       <= {EB{1'b0}};
            acc_max       <= {EB{1'b0}};
            acc_anchor    <= {EB{1'b0}};
            acc_start     <= {EB{1'b0}};
        end else if (clock_enable) begin
            acc_any       <= acc_open | considered;
            acc_far       <= (acc_far && !round_first) | (considered && scan_far);
            acc_start_any <= start_open | (considered && scan_fresh);
            if (considered && is_lower)
                acc_min <= scan_distance;
            if (considered && is_higher)
                acc_max <= scan_distance;
            if (considered && !acc_open)
                acc_anchor <= scan_distance;
            if (considered && scan_fresh && is_later)
                acc_start <= start_offset;
        end
    end

    // Round results
    reg           round_done;
    reg  [1:0]    round_skip;
    reg           round_any;
    reg           round_far;
    reg  [EB-1:0] round_min;
    reg  [EB-1:0] round_max;
    reg  [EB-1:0] round_anchor;
    reg           round_start_any;
    reg  [EB-1:0] round_start;
    reg           have_round;
    reg  [2:0]    check_delay;
    reg           skew_over;
    reg           hold_reached;
    reg           seek_round;

    wire round_taken  = round_done && round_skip == 2'd0;
    wire round_ready  = check_delay[0];
    wire check        = check_delay[2];
    reg  invalidate;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            round_done  <= 1'b0;
            round_skip  <= 2'd2;
            round_any   <= 1'b0;
            round_far   <= 1'b0;
            round_start_any <= 1'b0;
            round_min   <= {EB{1'b0}};
            round_max   <= {EB{1'b0}};
            round_anchor <= {EB{1'b0}};
            round_start <= {EB{1'b0}};
            have_round  <= 1'b0;
            check_delay <= 3'b000;
        end else if (clock_enable) begin
            round_done  <= round_last;
            check_delay <= {check_delay[1:0], round_taken};
            if (invalidate) begin
                round_skip <= 2'd2;
                have_round <= 1'b0;
            end else if (round_done && round_skip != 2'd0) begin
                round_skip <= round_skip - 1'b1;
            end else if (round_taken) begin
                have_round <= 1'b1;
            end
            if (round_taken) begin
                round_any       <= acc_any;
                round_far       <= acc_far;
                round_start_any <= acc_start_any;
                round_min       <= acc_min;
                round_max       <= acc_max;
                round_anchor    <= acc_anchor;
                round_start     <= acc_start;
            end
        end
    end

    // Skew and latency
    reg  [EB-1:0] hold_distance;
    reg           hold_valid;
    reg           hold_pending;

    wire [EB-1:0] round_skew = round_max - round_min;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            skew             <= {EB{1'b0}};
            latency          <= {EB{1'b0}};
            skew_over        <= 1'b0;
            hold_reached     <= 1'b0;
        end else if (clock_enable) begin
            // A group left without members reads no skew, even if its gate shuts
            // before the next round.
            skew             <= round_any && provisioned_next != 16'h0 ? round_skew : {EB{1'b0}};
            latency          <= running && round_any && !round_min[EB-1] ? round_min : {EB{1'b0}};
            skew_over        <= round_far || at_least(skew, SKEW_VALUE + 1'b1);
            hold_reached     <= $signed(round_min) >= $signed(hold_distance);
        end
    end

    // Peak delay sample
    // The member's distance behind the leading member of the round before.
    // Both distances are taken against their own snapshot's reader position,
    // which moves by about as much as the leader writes in a round. A member
    // not counted gives 0, and so does every cycle with the reader stopped,
    // because the samples of the four readers are ORed.
    reg  [EB-1:0] sampled_distance;
    reg           peak_counted;

    wire [EB-1:0] peak_lag  = round_max - sampled_distance;
    wire          peak_take = running && peak_counted && have_round && round_any && !round_far
                              && !peak_lag[EB-1];

    always @(posedge gated_clock) if (clock_enable) begin
        sampled_distance <= scan_distance;
    end

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset)
            peak_counted <= 1'b0;
        else if (clock_enable)
            peak_counted <= running && considered && scan_frame;
    end

    always @(posedge gated_clock) if (clock_enable) begin
        peak_sample <= peak_take ? peak_lag[EB-2:0] : {(EB-1){1'b0}};
    end

    // Readmission of a failed idle member. The snapshot can be a round old by the
    // time the member counts again, so the guard carries that age as well.
    // A member fits when taking it in keeps the skew within the limit, on the
    // late side (late_fit) and on the early side.
    reg  [EB-1:0] late_bound;
    reg  [EB-1:0] early_bound;

    always @(posedge gated_clock) if (clock_enable) begin
        late_bound  <= round_max - SKEW_VALUE;
        early_bound <= round_min + SKEW_VALUE;
    end

    wire late_fit  = $signed(scan_distance) >= $signed(late_bound);
    wire early_fit = $signed(scan_distance) <= $signed(early_bound);

    wire readmit = running && excluded[scan_member] && scan_frame && steady[scan_member]
                   && (aged[scan_member] || $signed(start_offset) <= 0)
                   && !scan_distance[EB-1] && at_least(scan_distance, READMIT_VALUE)
                   && !at_least(scan_distance, OVERFLOW_VALUE) && late_fit && early_fit;

    // Held-out reason, written at each visit of an excluded member
    reg  [31:0] held_reason;

    wire [1:0] visit_reason = !(scan_frame && steady[scan_member]) ? 2'd1
                            : scan_distance[EB-1] || !at_least(scan_distance, READMIT_VALUE) || !late_fit ? 2'd2
                            : 2'd3;

    always @(posedge gated_clock or posedge core_reset) begin
        if (core_reset) begin
            held_reason <= 32'h0;
        end else if (clock_enable) begin
            for (k = 0; k < 16; k = k + 1) begin
                if (!excluded[k])
                    held_reason[2*k +: 2] <= 2'd1;
                else if (scan_select[k])
                    held_reason[2*k +: 2] <= visit_reason;
            end
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : held_member
            assign held[2*g +: 2] = excluded[g] ? held_reason[2*g +: 2] : 2'd0;
        end
    endgenerate

    // Re-formation for a member held behind the reader. It is wanted while some
    // excluded member shows code 2 within the skew limit at each of its visits.
    reg  [15:0]          reform_wanted;
    reg  [GRACE_BITS:0]  reform_count;
    wire                 reform = reform_count[GRACE_BITS];

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            reform_wanted <= 16'h0;
            reform_count  <= {(GRACE_BITS+1){1'b0}};
        end else if (clock_enable) begin
            for (r = 0; r < 16; r = r + 1) begin
                if (!excluded[r] || !running)
                    reform_wanted[r] <= 1'b0;
                else if (scan_select[r])
                    reform_wanted[r] <= visit_reason == 2'd2 && late_fit;
            end
            if (!running || reform_wanted == 16'h0)
                reform_count <= {(GRACE_BITS+1){1'b0}};
            else if (!reform)
                reform_count <= reform_count + 1'b1;
        end
    end

    // Grace time of a hold, counted from the cycle it is taken
    reg  [GRACE_BITS:0]  grace;
    wire                 grace_over = grace[GRACE_BITS];

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            grace <= {(GRACE_BITS+1){1'b0}};
        end else if (clock_enable) begin
            if (!hold_valid)
                grace <= {(GRACE_BITS+1){1'b0}};
            else if (!grace_over)
                grace <= grace + 1'b1;
        end
    end

    // Drop causes, GROUP_STATUS bits 25:16
    wire [15:0] failing       = included & ~excluded & ~frame_sample;
    wire [15:0] may_exclude   = group_aligned ? ~active_members : 16'h0;
    wire [15:0] new_exclusion = failing & may_exclude;
    reg  [2:0]  settle;
    wire        settled       = settle == 3'd0;

    // Skew limit wait. A member that fails pushes the skew up before it leaves
    // frame, so the limit drops the group only after 8,192 cycles over it at
    // every check, by which time such a member has been excluded. Each
    // exclusion restarts the count, so that losses in a row each get the whole
    // wait. A far round still drops at once.
    reg                     skew_waiting;
    reg  [SKEW_WAIT_BITS:0] skew_wait;
    wire                    skew_expired = skew_wait[SKEW_WAIT_BITS];

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            skew_waiting <= 1'b0;
            skew_wait    <= {(SKEW_WAIT_BITS+1){1'b0}};
        end else if (clock_enable) begin
            if (!running || (check && !skew_over)) begin
                skew_waiting <= 1'b0;
                skew_wait    <= {(SKEW_WAIT_BITS+1){1'b0}};
            end else begin
                if (check)
                    skew_waiting <= 1'b1;
                if (new_exclusion != 16'h0)
                    skew_wait <= {(SKEW_WAIT_BITS+1){1'b0}};
                else if (skew_waiting && !skew_expired)
                    skew_wait <= skew_wait + 1'b1;
            end
        end
    end

    wire [9:0] cause = {reform,
                        !group_aligned && failing != 16'h0,
                        client_overflow,
                        provision_change,
                        settled && any_overrun,
                        bad_set,
                        gid_mismatch,
                        mfi2_mismatch,
                        (check && running && round_any && round_far) || skew_expired,
                        group_aligned && (failing & active_members) != 16'h0};

    // Start frame: the first frame start at or after every fresh start
    // position and at or after the latest member's write position.
    wire          start_later  = round_start_any && $signed(round_start) > $signed(round_min);
    wire [EB-1:0] start_target = (start_later ? round_start : round_min) + FRAME_ROUNDING;
    wire [EB-1:0] start_step   = start_target & FRAME_MASK;
    wire [EB-1:0] anchor_frame = (position + round_anchor) & FRAME_MASK;

    wire all_in_frame = provisioned != 16'h0 && (frame_sample & provisioned) == provisioned;

    reg [6:0] steady_count;
    reg [6:0] holdoff;

    // Read pacing. The reader skips one cycle in 16, so that it never gains on its
    // members faster than the output lanes of a full client can follow.
    reg  [3:0] pace;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            pace <= 4'd0;
        end else if (clock_enable) begin
            pace <= pace + 1'b1;
        end
    end

    wire advance = running && settled && advance_ok && (!hold_valid || hold_reached) && pace != 4'd15;

    // Reader state
    always @(*) begin
        invalidate = provision_change;
        case (state)
            STOPPED: invalidate = invalidate || (round_ready && round_any
                                  && (round_far || (holdoff == 7'd0 && steady_count == STEADY_CYCLES)));
            SEEKING: invalidate = invalidate || !all_in_frame || (check && seek_round);
            default: invalidate = invalidate || cause != 10'h0 || new_exclusion != 16'h0 || readmit;
        endcase
    end

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            state         <= STOPPED;
            running       <= 1'b0;
            position      <= {EB{1'b0}};
            read_enable   <= 1'b0;
            provisioned   <= 16'h0;
            included      <= 16'h0;
            excluded      <= 16'h0;
            settle        <= 3'd0;
            steady_count  <= 7'd0;
            holdoff       <= HOLDOFF_CYCLES;
            seek_round    <= 1'b0;
            hold_valid    <= 1'b0;
            hold_pending  <= 1'b0;
            hold_distance <= {EB{1'b0}};
            drop          <= 1'b0;
            aligned_drop  <= 1'b0;
            overflow      <= 1'b0;
            drop_cause    <= 10'h0;
        end else if (clock_enable) begin
            provisioned  <= provisioned_next;
            included     <= running ? provisioned & ~excluded : 16'h0;
            read_enable  <= advance;
            drop         <= 1'b0;
            aligned_drop <= 1'b0;
            overflow     <= 1'b0;

            if (advance)
                position <= position + 1'b1;
            if (settle != 3'd0)
                settle <= settle - 1'b1;
            if (holdoff != 7'd0)
                holdoff <= holdoff - 1'b1;
            if (!all_in_frame || provision_change)
                steady_count <= 7'd0;
            else if (steady_count != STEADY_CYCLES)
                steady_count <= steady_count + 1'b1;

            case (state)
                STOPPED: begin
                    if (round_ready && round_any && !provision_change) begin
                        if (!round_far && holdoff == 7'd0 && steady_count == STEADY_CYCLES) begin
                            position   <= anchor_frame;
                            seek_round <= 1'b0;
                            state      <= SEEKING;
                        end else if (round_far) begin
                            position <= anchor_frame;
                        end
                    end
                end

                SEEKING: begin
                    if (round_taken)
                        seek_round <= 1'b1;
                    if (!all_in_frame || provision_change) begin
                        holdoff <= HOLDOFF_CYCLES;
                        state   <= STOPPED;
                    end else if (check && seek_round) begin
                        if (round_any && !skew_over) begin
                            position <= position + start_step;
                            settle   <= SETTLE_CYCLES;
                            running  <= 1'b1;
                            state    <= READING;
                        end else begin
                            holdoff <= HOLDOFF_CYCLES;
                            state   <= STOPPED;
                        end
                    end
                end

                default: begin
                    if (cause != 10'h0) begin
                        drop         <= 1'b1;
                        aligned_drop <= group_aligned;
                        overflow     <= cause[5];
                        drop_cause   <= cause;
                        running      <= 1'b0;
                        excluded     <= 16'h0;
                        hold_valid   <= 1'b0;
                        hold_pending <= 1'b0;
                        holdoff      <= HOLDOFF_CYCLES;
                        state        <= STOPPED;
                    end else begin
                        // The hold is taken from the first whole round after a change of the
                        // included set. It sits a margin further back than measured, because the
                        // reader gains a few bytes while the round is taken and a returning member
                        // must still find itself the guard ahead. After the grace time the
                        // hold limit brings the client back within 20 us of the latest member
                        // that remains.
                        if (new_exclusion != 16'h0 || readmit) begin
                            hold_valid   <= 1'b0;
                            hold_pending <= 1'b1;
                        end else if (hold_pending && round_taken) begin
                            hold_pending  <= 1'b0;
                            hold_valid    <= excluded != 16'h0;
                            hold_distance <= acc_min + HOLD_VALUE;
                        end else if (grace_over && $signed(hold_distance) > $signed(HOLD_LIMIT_VALUE)) begin
                            hold_distance <= HOLD_LIMIT_VALUE;
                        end
                        for (slot = 0; slot < 16; slot = slot + 1) begin
                            if (new_exclusion[slot])
                                excluded[slot] <= 1'b1;
                            else if (readmit && scan_select[slot])
                                excluded[slot] <= 1'b0;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        if (advance)
            read_position <= position;
    end

    assign aligned   = running && group_aligned;
    assign member_ok = included & frame_sample;

`ifndef SYNTHESIS
    // No flop behind a shut gate may change
    wire [$bits({state, position, excluded, write_sample, frame_sample, distance, ahead, overrun, advance_ok, any_overrun, scan_member, scan_reference, scan_start, write_snapshot, frame_snapshot, snapshot_reference, scan_write, scan_snapshot_frame, aged, steady, acc_any, acc_far, acc_min, acc_max, acc_anchor, acc_start_any, acc_start, round_done, round_skip, round_any, round_far, round_min, round_max, round_anchor, round_start_any, round_start, have_round, check_delay, skew_over, skew_waiting, skew_wait, hold_reached, seek_round, hold_distance, hold_valid, hold_pending, late_bound, early_bound, held_reason, reform_wanted, reform_count, grace, settle, steady_count, holdoff, pace, read_enable, read_position, running, provisioned, included, drop, aligned_drop, overflow, drop_cause, skew, latency, sampled_distance, peak_counted, peak_sample})-1:0] gated_state = {
        state, position, excluded, write_sample, frame_sample, distance, ahead, overrun,
        advance_ok, any_overrun, scan_member, scan_reference, scan_start,
        write_snapshot, frame_snapshot, snapshot_reference, scan_write, scan_snapshot_frame,
        aged, steady, acc_any, acc_far, acc_min, acc_max, acc_anchor, acc_start_any, acc_start,
        round_done, round_skip, round_any, round_far, round_min, round_max, round_anchor,
        round_start_any, round_start, have_round, check_delay, skew_over, skew_waiting,
        skew_wait, hold_reached, seek_round, hold_distance, hold_valid, hold_pending, late_bound, early_bound,
        held_reason, reform_wanted, reform_count, grace, settle, steady_count, holdoff, pace,
        read_enable, read_position, running, provisioned, included, drop, aligned_drop,
        overflow, drop_cause, skew, latency, sampled_distance, peak_counted, peak_sample
    };

    clock_gate_check #(.WIDTH($bits(gated_state))) gate_check (
        .clock (core_clock),
        .reset (core_reset),
        .enable(awake),
        .state (gated_state)
    );

    // Read after write
    wire [15:0] passed;

    generate
        for (g = 0; g < 16; g = g + 1) begin : check_member
            wire [EB-1:0] lead = write_position[g*EB +: EB] - read_position;
            assign passed[g] = included[g] && (lead[EB-1] || lead == {EB{1'b0}});
        end
    endgenerate

    always @(posedge core_clock) begin
        if (read_enable && passed != 16'h0)
            $error("group %0d: read at %h passes a write, members %b", GROUP_INDEX, read_position, passed);
    end

    initial begin
        if ((FRAME_COLUMNS & (FRAME_COLUMNS - 1)) != 0 || FRAME_COLUMNS < 64)
            $fatal(1, "group_reader: FRAME_COLUMNS must be a power of two, 64 or more");
    end
`endif

endmodule
