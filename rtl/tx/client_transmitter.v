// Rate NCO and squelch control for one client
//
// The NCO adds a column probability to its phase in every slot that is not a
// marker, and a carry asks for a data column. The probability is the window
// rate Cn_sum * 1.125 / (cycles * L) from a sequential divider, plus a term
// proportional to the distance of the FIFO fill from its target of 4 µs.
// A client whose target is under 8 entries is sent direct instead, every
// entry in the first slot that is not a marker, with no NCO and no underflow.
// After a squelch the FIFO is flushed up to the first entry of the period
// that the core reports live, and data starts once the fill reaches target,
// or at once when direct. The NCO and the state logic next to the client
// buffer exchange only flops, so that a cycle never needs a route there and
// back.
module client_transmitter (
    input  wire         tx_clock,
    input  wire         tx_reset,

    input  wire         status_valid,
    input  wire [49:0]  status_data,

    output wire         fifo_read_enable,
    // flag bits above the byte count are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [143:0] fifo_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         fifo_read_valid,
    input  wire [9:0]   fifo_read_fill,

    input  wire         slot_request,
    input  wire         slot_marker,
    output reg          column_valid,
    output reg  [127:0] column_data,
    output reg  [4:0]   column_count,

    output wire         client_enable,
    output wire         range_valid,
    output wire [3:0]   first_lane,
    output wire [4:0]   lane_count,
    output wire         squelched,

    output reg  [31:0]  underflows,
    output reg  [31:0]  columns,
    output wire [24:0]  increment,
    output wire [9:0]   fill
);

    wire local_reset;

    reset_branch branch (
        .clock      (tx_clock),
        .root_reset (tx_reset),
        .local_reset(local_reset)
    );

    localparam FLUSH = 2'd0;
    localparam FILL  = 2'd1;
    localparam RUN   = 2'd2;
    localparam HOLD  = 2'd3;

    localparam [24:0] ONE = 25'h1000000;

    // Status from the core

    reg        status_seen;
    reg [17:0] cn_sum;
    reg [17:0] cycles;
    reg        live;
    reg        enable;
    reg [4:0]  status_lane_count;
    reg [2:0]  period;

    // Register the crossing's output once more before any logic uses it,
    // because the crossing sits with the core's client units.
    reg        status_landed;
    reg [49:0] status_landed_data;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset)
            status_landed <= 1'b0;
        else
            status_landed <= status_valid;
    end

    always @(posedge tx_clock)
        status_landed_data <= status_data;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            cn_sum            <= 18'd0;
            cycles            <= 18'd0;
            live              <= 1'b0;
            enable            <= 1'b0;
            status_lane_count <= 5'd1;
            period            <= 3'd0;
        end else if (status_landed) begin
            {cn_sum, cycles, live, enable} <= status_landed_data[49:12];
            status_lane_count <= status_landed_data[7:3];
            period            <= status_landed_data[2:0];
        end
    end

    // The divider starts on a copy of status_seen, because the state logic's
    // own is read beside the buffer and the divider loads rate_known there.
    reg divider_status_seen;

    (* keep *)
    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            status_seen         <= 1'b0;
            divider_status_seen <= 1'b0;
        end else if (status_landed) begin
            status_seen         <= 1'b1;
            divider_status_seen <= 1'b1;
        end
    end

    // Slot requests

    // The scheduler asks a cycle early and each client keeps three copies of
    // the request and one of the marker flag, for the NCO, the state logic
    // and the 128 column enables, so none pulls another across the device.
    // They are kept, because synthesis would merge the twins. The pop reads
    // the marker flag through data_slot instead.
    reg slot_landed;
    reg column_load;
    reg nco_slot;
    reg nco_marker;

    (* keep *)
    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset)
            slot_landed <= 1'b0;
        else
            slot_landed <= slot_request;
    end

    (* keep *)
    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset)
            column_load <= 1'b0;
        else
            column_load <= slot_request;
    end

    (* keep *)
    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            nco_slot   <= 1'b0;
            nco_marker <= 1'b1;
        end else begin
            nco_slot   <= slot_request;
            nco_marker <= slot_marker;
        end
    end

    // Scheduler copies

    // The scheduler spans the device, so it takes the enable and lane range
    // from kept copies of its own. Otherwise it pulls the status flops, and
    // with them the state logic, away from the client buffer.
    reg       scheduler_enable;
    reg       scheduler_range_valid;
    reg [3:0] scheduler_first_lane;
    reg [4:0] scheduler_lane_count;

    (* keep *)
    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            scheduler_enable      <= 1'b0;
            scheduler_range_valid <= 1'b0;
            scheduler_first_lane  <= 4'd0;
            scheduler_lane_count <= 5'd1;
        end else if (status_landed) begin
            scheduler_enable      <= status_landed_data[12];
            scheduler_range_valid <= 1'b1;
            scheduler_first_lane  <= status_landed_data[11:8];
            scheduler_lane_count <= status_landed_data[7:3];
        end
    end

    assign client_enable = scheduler_enable;
    assign range_valid   = scheduler_range_valid;
    assign first_lane    = scheduler_first_lane;
    assign lane_count    = scheduler_lane_count;

    // Clock gate

    wire gate_enable;
    wire gated_clock;
    wire clock_enable;

    clock_gate gate (
        .clock       (tx_clock),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gated_clock (gated_clock),
        .clock_enable(clock_enable)
    );

    // Rate divider

    // rate = 9 * Cn_sum * 2^24 / (8 * cycles * L), restoring division one
    // quotient bit a cycle. A window comes every 16 frames, so the 60-odd
    // cycles that this takes do not matter.
    localparam IDLE     = 3'd0;
    localparam MULTIPLY = 3'd1;
    localparam DIVIDE   = 3'd2;
    localparam MARKERS  = 3'd3;
    localparam CLAMP    = 3'd4;
    localparam TARGET   = 3'd5;

    reg  [2:0]  divider_state;
    reg  [5:0]  divider_step;
    reg  [17:0] used_cn_sum;
    reg  [17:0] used_cycles;
    reg  [4:0]  used_lane_count;
    reg  [22:0] product;
    reg  [25:0] remainder;
    reg  [45:0] quotient;
    reg  [32:0] target_sum;
    reg  [24:0] new_rate;
    reg  [24:0] rate;
    reg  [9:0]  target;
    reg         rate_known;

    reg         window_changed;
    reg         window_empty;
    reg         window_timed;
    wire [21:0] cn_times_nine  = {cn_sum, 3'd0} + {3'd0, cn_sum};
    wire [26:0] trial          = {remainder[25:0], quotient[45]} - {1'b0, product, 3'd0};

    // 178 slots of 22.5 ns make the 4 µs target.
    localparam [8:0] TARGET_SLOTS = 9'd178;

    // Paced sending from a target of 8 entries, direct again below 6. At 8
    // entries the client needs 2 columns a microsecond, so an entry fills
    // within the 1 µs that the demapper lets it wait, and the gap of two
    // keeps a client near the threshold from changing at every window.
    localparam [8:0] PACED_ENTER = 9'd8;
    localparam [8:0] PACED_LEAVE = 9'd6;

    // The window tests are registered because they are wide and start far
    // from the divider. Status arrives at most once per crossing handshake,
    // several cycles apart, so the tests always match the values that the
    // divider takes, and an idle divider that sees one change twice only
    // reloads the same window.
    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            window_changed <= 1'b0;
            window_empty   <= 1'b1;
            window_timed   <= 1'b0;
        end else begin
            window_changed <= (cn_sum != used_cn_sum) || (cycles != used_cycles) ||
                              (status_lane_count != used_lane_count);
            window_empty   <= (cycles == 18'd0) || (cn_sum == 18'd0) || (status_lane_count == 5'd0);
            window_timed   <= cycles != 18'd0;
        end
    end

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            divider_state   <= IDLE;
            divider_step    <= 6'd0;
            used_cn_sum     <= 18'd0;
            used_cycles     <= 18'd0;
            used_lane_count <= 5'd0;
            rate            <= 25'd0;
            target          <= 10'd0;
            rate_known      <= 1'b0;
        end else if (clock_enable) begin
            case (divider_state)
                IDLE: begin
                    if (divider_status_seen && window_changed) begin
                        used_cn_sum     <= cn_sum;
                        used_cycles     <= cycles;
                        used_lane_count <= status_lane_count;
                        divider_step    <= 6'd0;
                        if (window_empty) begin
                            rate       <= 25'd0;
                            target     <= 10'd0;
                            rate_known <= window_timed;
                        end else begin
                            divider_state <= MULTIPLY;
                        end
                    end
                end
                MULTIPLY: begin
                    divider_step <= divider_step + 6'd1;
                    if (divider_step == 6'd4) begin
                        divider_state <= DIVIDE;
                        divider_step  <= 6'd0;
                    end
                end
                DIVIDE: begin
                    divider_step <= divider_step + 6'd1;
                    if (divider_step == 6'd45)
                        divider_state <= MARKERS;
                end
                MARKERS:
                    divider_state <= CLAMP;
                CLAMP: begin
                    divider_state <= TARGET;
                    divider_step  <= 6'd0;
                end
                TARGET: begin
                    divider_step <= divider_step + 6'd1;
                    if (divider_step == 6'd10) begin
                        divider_state <= IDLE;
                        rate          <= new_rate;
                        target        <= {1'b0, target_sum[32:24]};
                        rate_known    <= 1'b1;
                    end
                end
                default: divider_state <= IDLE;
            endcase
        end
    end

    // The state logic compares the fill with its own copy of the target,
    // loaded with target, so that the compare stays beside the buffer. The
    // mode thresholds are judged as the copy loads, so the state logic reads
    // them from flops in the same cycle as the new target.
    reg [9:0] state_target;
    reg       target_high;
    reg       target_low;

    (* keep *)
    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            state_target <= 10'd0;
            target_high  <= 1'b0;
            target_low   <= 1'b1;
        end else if (clock_enable) begin
            if (divider_state == IDLE && divider_status_seen && window_changed && window_empty) begin
                state_target <= 10'd0;
                target_high  <= 1'b0;
                target_low   <= 1'b1;
            end else if (divider_state == TARGET && divider_step == 6'd10) begin
                state_target <= {1'b0, target_sum[32:24]};
                target_high  <= target_sum[32:24] >= PACED_ENTER;
                target_low   <= target_sum[32:24] < PACED_LEAVE;
            end
        end
    end

    reg [22:0] multiplicand;
    reg [4:0]  multiplier;
    reg [32:0] addend;
    reg [8:0]  slots;
    reg [25:0] scaled;
    reg        saturated;

    always @(posedge gated_clock) if (clock_enable) begin
        case (divider_state)
            IDLE: begin
                multiplicand <= {5'd0, cycles};
                multiplier   <= status_lane_count;
                product      <= 23'd0;
                remainder    <= 26'd0;
                quotient     <= {cn_times_nine, 24'd0};
            end
            MULTIPLY: begin
                if (multiplier[0])
                    product <= product + multiplicand;
                multiplicand <= {multiplicand[21:0], 1'b0};
                multiplier   <= {1'b0, multiplier[4:1]};
            end
            DIVIDE: begin
                if (!trial[26]) begin
                    remainder <= trial[25:0];
                    quotient  <= {quotient[44:0], 1'b1};
                end else begin
                    remainder <= {remainder[24:0], quotient[45]};
                    quotient  <= {quotient[44:0], 1'b0};
                end
            end
            MARKERS: begin
                // The NCO skips marker slots, so scale by 2048 / 2047.
                scaled    <= {1'b0, quotient[24:0]} + {12'd0, quotient[24:11]};
                saturated <= |quotient[45:25];
            end
            CLAMP: begin
                new_rate   <= (saturated || scaled > {1'b0, ONE}) ? ONE : scaled[24:0];
                target_sum <= 33'd0;
                slots      <= TARGET_SLOTS;
            end
            TARGET: begin
                if (divider_step == 6'd0)
                    addend <= {8'd0, new_rate};
                else begin
                    if (slots[0])
                        target_sum <= target_sum + addend;
                    addend <= {addend[31:0], 1'b0};
                    slots  <= {1'b0, slots[8:1]};
                end
            end
            default: ;
        endcase
    end

    // Transmit state

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         unsquelched;
    reg         paced;
    reg  [23:0] phase;
    reg  [24:0] nco_increment;

    wire        running    = live & enable;

    // A live period starts direct, so its first target alone decides, and
    // later targets move the mode with the gap between the thresholds.
    wire        paced_now  = target_high | (paced & ~target_low);
    wire        head_first = fifo_read_data[128];
    wire [2:0]  head_age   = fifo_read_data[131:129] - period;
    wire        head_next  = head_age == 3'd1;

    // Slots are at least two cycles apart, so the sum can be taken a cycle
    // ahead of the request that uses it. The carry is a flop of its own,
    // read only by the state logic, so the adder is one route from it.
    reg  [23:0] phase_sum;
    reg         carry;
    reg         nco_run;
    reg         nco_started;

    // The phase is cleared in the first cycle of RUN rather than on entry,
    // because the NCO learns of the entry from its own flop a cycle late.
    // The adder takes zero in that cycle, so every sum is as before.
    wire [23:0] phase_start = nco_started ? 24'd0 : phase;

    always @(posedge gated_clock) if (clock_enable)
        {carry, phase_sum} <= {1'b0, phase_start} + nco_increment;

    // data_slot is RUN with a data slot landed, taken a cycle ahead so that
    // the mode flag costs the carry no logic level on its way to the pop.
    reg         data_slot;
    wire        wanted     = data_slot && (carry || !paced);
    wire        send       = wanted && fifo_read_valid;
    wire        underflow  = data_slot && carry && paced && !fifo_read_valid;

    // Flush decision

    // The head's flags are judged a cycle before the pop, so the buffer's pop
    // no longer waits on the head data crossing to the state logic and back.
    // A decision is used only if the head it judged is still there, which
    // holds when nothing was popped since, and only if no status landed, since
    // a new period or enable would judge the head afresh. A flush therefore
    // pops at most every second cycle, the buffer's fastest rate anyway.
    reg         flush_ready;
    reg         popped;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset) begin
            flush_ready <= 1'b0;
            popped      <= 1'b0;
        end else begin
            flush_ready <= state == FLUSH && status_seen && fifo_read_valid && !status_landed &&
                           !(head_first && ((head_age == 3'd0 && running) || head_next));
            popped      <= fifo_read_enable;
        end
    end

    wire        flush_pop  = flush_ready && !popped;

    // The gate is open while the client runs, until the state and the last
    // column are idle again, and while the divider has a window to work on.
    // Nothing that a closed gate holds back is used later, because the
    // divider takes its operands as it starts and phase_sum is read only in
    // RUN, two or more cycles after the gate opens.
    wire gate_wanted = running || state != FLUSH || column_valid ||
                       divider_state != IDLE || (status_seen && window_changed);

    // Gate enable register

    // The enable reaches 452 flops, so it is taken from a flop, a cycle after
    // the terms above. A landing status opens the gate as well, because only
    // a status update can start an idle client, and the cycle after it is
    // the first in which running can rise. A new window then starts the
    // divider a cycle later, which its 60-odd cycles absorb.
    reg gate_open;

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset)
            gate_open <= 1'b0;
        else
            gate_open <= gate_wanted | status_landed;
    end

    assign gate_enable = gate_open;

    assign fifo_read_enable = (flush_pop | send) & fifo_read_valid;
    assign squelched        = !unsquelched;

    always @* begin
        state_next = state;
        case (state)
            FLUSH:
                if (status_seen && fifo_read_valid && head_first && head_age == 3'd0 && running)
                    state_next = FILL;
            FILL:
                if (!running)
                    state_next = FLUSH;
                else if (rate_known && (!paced_now || fifo_read_fill >= state_target))
                    state_next = RUN;
            RUN:
                if (!running)
                    state_next = FLUSH;
                else if (paced_now && !paced)
                    state_next = HOLD;
                else if (underflow)
                    state_next = FILL;
            HOLD:
                if (!running)
                    state_next = FLUSH;
                else if (!paced_now || fifo_read_fill >= state_target)
                    state_next = RUN;
            default:
                state_next = FLUSH;
        endcase
    end

    // Kept, because data_slot would otherwise merge with the NCO's copy of
    // the state. HOLD is
    // the change from direct to paced sending, which waits for the paced
    // target with idle columns but without the squelch.
    (* keep *)
    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            state        <= FLUSH;
            unsquelched  <= 1'b0;
            paced        <= 1'b0;
            data_slot    <= 1'b0;
            column_valid <= 1'b0;
        end else if (clock_enable) begin
            state       <= state_next;
            data_slot   <= state_next == RUN && slot_request && !slot_marker;
            unsquelched <= state_next == RUN || state_next == HOLD;
            paced       <= state != FLUSH && paced_now;

            if (slot_landed)
                column_valid <= send;
        end
    end

    // NCO copy of the state

    // The NCO steps on its own copy of state == RUN and on a flag for the
    // first cycle of RUN, both set from the state logic's next state.
    (* keep *)
    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            nco_run     <= 1'b0;
            nco_started <= 1'b0;
        end else if (clock_enable) begin
            nco_run     <= state_next == RUN;
            nco_started <= (state == FILL || state == HOLD) && state_next == RUN;
        end
    end

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset)
            phase <= 24'd0;
        else if (clock_enable) begin
            if (nco_run && nco_slot && !nco_marker)
                phase <= phase_sum;
            else if (nco_started)
                phase <= 24'd0;
        end
    end

    // Counters

    // The counters count a cycle after their events, from flops, because
    // the register block pulls them away from the state logic. The gate is
    // still open in that cycle, since the state was RUN in the one before.
    reg sent;
    reg underflowed;

    always @(posedge gated_clock or posedge local_reset) begin
        if (local_reset) begin
            sent        <= 1'b0;
            underflowed <= 1'b0;
            underflows  <= 32'd0;
            columns     <= 32'd0;
        end else if (clock_enable) begin
            sent        <= send;
            underflowed <= underflow;
            if (sent)
                columns <= columns + 32'd1;
            if (underflowed)
                underflows <= underflows + 32'd1;
        end
    end

    // No clear here, because send arrives late and would reach 128 flops.
    // The scheduler clears an idle column as it shifts it.
    always @(posedge tx_clock) begin
        if (column_load) begin
            column_data  <= fifo_read_data[127:0];
            column_count <= fifo_read_data[136:132];
        end
    end

    // NCO increment

    // The fill term adds 2^-10 of a column per slot for every entry above
    // target, which settles in about 1,000 slots (23 µs). The error is
    // registered first, because the sum and clamp need a cycle of their own.
    reg  signed [10:0] fill_error;
    wire signed [26:0] fill_term  = {{2{fill_error[10]}}, fill_error, 14'd0};
    wire signed [26:0] adjusted   = $signed({2'b00, rate}) + fill_term;

    always @(posedge tx_clock)
        fill_error <= $signed({1'b0, fifo_read_fill}) - $signed({1'b0, target});

    always @(posedge tx_clock or posedge local_reset) begin
        if (local_reset)
            nco_increment <= 25'd0;
        else if (adjusted < 0)
            nco_increment <= 25'd0;
        else if (adjusted > $signed({2'b00, ONE}))
            nco_increment <= ONE;
        else
            nco_increment <= adjusted[24:0];
    end

    // Register copies

    // The register block reads the increment and fill from copies a cycle
    // late, so that it does not pull the NCO away from the state logic.
    reg [24:0] increment_copy;
    reg [9:0]  fill_copy;

    always @(posedge tx_clock) begin
        increment_copy <= nco_increment;
        fill_copy      <= fifo_read_fill;
    end

    assign increment = increment_copy;
    assign fill      = fill_copy;

`ifndef SYNTHESIS
    wire [4:0] head_count = fifo_read_data[136:132];

    always @(posedge tx_clock) begin
        if (fifo_read_enable && !fifo_read_valid)
            $error("client_transmitter: pop of an empty client FIFO");
        if (send && running && (head_count == 5'd0 || head_count > status_lane_count))
            $error("client_transmitter: column of %0d bytes on %0d lanes", head_count, status_lane_count);
        if (clock_enable && state == RUN && !paced && state_next == FILL)
            $error("client_transmitter: direct client squelched");
        if (data_slot && !paced && fifo_read_valid && !send)
            $error("client_transmitter: direct entry held at the head in a data slot");
        if (state == HOLD && fifo_read_enable)
            $error("client_transmitter: entry sent while waiting for the paced target");
    end
`endif

endmodule
