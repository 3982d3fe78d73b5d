// GMP demapper for one group
//
// Byte s of a column sits at payload position j = base + s + 1, where base
// counts the positions of the frame's earlier columns. With a = (base * Cn)
// mod P and lo[s] = P - (s * Cn mod P), the number of client bytes among the
// column's first s positions is floor(s * Cn / P) + (a >= lo[s]), so sixteen
// comparisons against a per-frame table give every byte's rank at once. The
// ranked bytes are compacted, packed into client FIFO entries of L bytes and
// written with their flags and byte count. An entry whose first byte has
// waited 1 us goes out short with the bytes it has, so a slow client is not
// held back by its lane count. The table is rebuilt at every frame start
// while the column stream waits in a delay line.
module gmp_demapper #(
    parameter FRAME_COLUMNS = 256
) (
    input  wire         core_clock,
    input  wire         core_reset,

    input  wire         column_valid,
    input  wire         column_frame_start,
    input  wire [127:0] column_data,
    input  wire [4:0]   column_count,
    input  wire [13:0]  frame_cn,
    input  wire [13:0]  frame_size,
    input  wire         group_live,

    input  wire         group_in_use,
    input  wire         client_enable,
    input  wire [4:0]   lane_count,
    input  wire [3:0]   first_lane,

    output wire         fifo_write_enable,
    output reg  [143:0] fifo_write_data,
    input  wire         fifo_write_ready,
    input  wire [9:0]   fifo_write_fill,

    // counter events, the overflow also dropping the group
    output reg  [4:0]   written_bytes,
    output reg          overflow_drop,

    // {cn_sum[17:0], cycles[17:0], live, enable, first_lane[3:0],
    //  lane_count[4:0], period[2:0]}
    output reg  [49:0]  client_status
);

    wire local_reset;

    reset_branch branch (
        .clock      (core_clock),
        .root_reset (core_reset),
        .local_reset(local_reset)
    );

    // Stage A must see the finished table when the frame's first column
    // reaches it, and the table build takes 11 cycles.
    localparam DELAY = 11;

    integer e;
    integer k;
    integer stage;
    integer bound;

    // Input registers

    reg         in_valid;
    reg         in_start;
    reg         in_live;
    reg [127:0] in_data;
    reg [4:0]   in_count;
    reg [13:0]  in_cn;
    reg [13:0]  in_size;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
            in_live  <= 1'b0;
        end else begin
            in_valid <= column_valid;
            in_start <= column_valid & column_frame_start;
            in_live  <= group_live;
        end
    end

    // Clock gate for the column data line

    // The data of the input register, the delay line and stages B and C
    // loads only while the client is enabled and its group has a member. A
    // column is packed only once the line has loaded for all its 14 stages
    // since the gate last opened, so no stale byte reaches the client.
    localparam [3:0] LINE_STAGES = DELAY + 3;

    wire enable_ok = client_enable & (lane_count != 5'd0) & (lane_count <= 5'd16);

    reg       line_awake;
    reg [3:0] line_fill;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            line_awake <= 1'b0;
            line_fill  <= 4'd0;
        end else begin
            line_awake <= enable_ok & group_in_use;
            if (!line_awake)
                line_fill <= 4'd0;
            else if (line_fill != LINE_STAGES)
                line_fill <= line_fill + 4'd1;
        end
    end

    wire line_ready = line_fill == LINE_STAGES;
    wire line_gated_clock;
    wire line_clock_enable;

    clock_gate line_gate (
        .clock       (core_clock),
        .enable      (line_awake),
        .test_enable (1'b0),
        .gated_clock (line_gated_clock),
        .clock_enable(line_clock_enable)
    );

    always @(posedge line_gated_clock) if (line_clock_enable) begin
        in_data <= column_data;
    end

    always @(posedge core_clock) begin
        in_count <= column_count;
        in_cn    <= frame_cn;
        in_size  <= frame_size;
    end

    wire frame_begin = in_valid & in_start;

    // Rate window

    wire [17:0] window_cn_sum;
    wire [17:0] window_cycles;

    rate_window #(.FRAME_COLUMNS(FRAME_COLUMNS)) window (
        .core_clock (core_clock),
        .core_reset (local_reset),
        .frame_start(frame_begin),
        .frame_cn   (in_cn),
        .group_live (in_live),
        .cn_sum     (window_cn_sum),
        .cycles     (window_cycles)
    );

    // Frame table build

    reg [13:0]  size;
    reg [4:0]   count;
    reg [13:0]  step_one;
    reg [1:0]   quotient_one;
    reg [13:0]  step_two;
    reg [1:0]   quotient_two;
    reg [3:0]   build_step;
    reg [13:0]  build_lo;
    reg [4:0]   build_z;
    reg [16*14-1:0] lo_table;
    reg [16*5-1:0]  z_table;
    reg [13:0]  lo_m;
    reg [13:0]  t_m;
    reg [4:0]   q_m;

    // lo[s] steps down by (Cn mod P) or (2 Cn mod P), wrapping into 1..P.
    // z[s] = s - floor(s * Cn / P) counts the stuff bytes before byte s.
    // The wrap comes from a compare instead of the sign and zero test of the
    // difference, and both z values are formed before it is known, which
    // keeps each build step well inside a core cycle.
    wire [13:0] odd_difference  = build_lo - step_one;
    wire        odd_wrap        = build_lo <= step_one;
    wire [13:0] odd_lo          = odd_wrap ? odd_difference + size : odd_difference;
    wire [4:0]  odd_z_kept      = build_z + 5'd1 - {3'd0, quotient_one};
    wire [4:0]  odd_z           = odd_wrap ? odd_z_kept - 5'd1 : odd_z_kept;
    wire [13:0] even_difference = build_lo - step_two;
    wire        even_wrap       = build_lo <= step_two;
    wire [13:0] even_lo         = even_wrap ? even_difference + size : even_difference;
    wire [4:0]  even_z_kept     = build_z + 5'd2 - {3'd0, quotient_two};
    wire [4:0]  even_z          = even_wrap ? even_z_kept - 5'd1 : even_z_kept;
    wire [14:0] doubled         = {step_one, 1'b0};
    wire        doubled_wrap    = doubled >= {1'b0, size};

    reg [13:0] selected_lo;
    reg [4:0]  selected_z;

    // At most one entry matches, so the entries are merged by OR instead of
    // a priority chain of 16 multiplexers.
    wire none_selected = (count == 5'd0) || (count > 5'd16);

    always @(*) begin
        selected_lo = {14{none_selected}} & size;
        selected_z  = {5{none_selected}} & count;
        for (k = 0; k < 16; k = k + 1) begin
            selected_lo = selected_lo | ({14{{27'd0, count} == k + 1}} & lo_table[k*14 +: 14]);
            selected_z  = selected_z | ({5{{27'd0, count} == k + 1}} & z_table[k*5 +: 5]);
        end
    end

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset)
            build_step <= 4'd0;
        else if (frame_begin)
            build_step <= 4'd1;
        else if (build_step != 4'd0)
            build_step <= (build_step == 4'd10) ? 4'd0 : build_step + 4'd1;
    end

    always @(posedge core_clock) begin
        if (frame_begin) begin
            size         <= in_size;
            count        <= in_count;
            step_one     <= (in_cn >= in_size) ? 14'd0 : in_cn;
            quotient_one <= {1'b0, in_cn >= in_size};
        end

        if (build_step == 4'd1) begin
            step_two     <= doubled_wrap ? doubled[13:0] - size : doubled[13:0];
            quotient_two <= {quotient_one[0], doubled_wrap};
            build_lo     <= size;
            build_z      <= 5'd0;
        end

        if (build_step >= 4'd2 && build_step <= 4'd9) begin
            build_lo <= even_lo;
            build_z  <= even_z;
        end

        for (e = 0; e < 16; e = e + 1) begin
            if ({28'd0, build_step} == e / 2 + 2) begin
                lo_table[e*14 +: 14] <= (e % 2 == 0) ? odd_lo : even_lo;
                z_table[e*5 +: 5]    <= (e % 2 == 0) ? odd_z : even_z;
            end
        end

        if (build_step == 4'd10) begin
            lo_m <= selected_lo;
            t_m  <= size - selected_lo;
            q_m  <= count - selected_z;
        end
    end


    // Delay line

    reg [DELAY-1:0] delay_valid;
    reg [DELAY-1:0] delay_start;
    reg [DELAY-1:0] delay_live;
    reg [127:0]     delay_data [0:DELAY-1];

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            delay_valid <= {DELAY{1'b0}};
            delay_start <= {DELAY{1'b0}};
            delay_live  <= {DELAY{1'b0}};
        end else begin
            delay_valid <= {delay_valid[DELAY-2:0], in_valid};
            delay_start <= {delay_start[DELAY-2:0], frame_begin};
            delay_live  <= {delay_live[DELAY-2:0], in_live};
        end
    end

    always @(posedge line_gated_clock) if (line_clock_enable) begin
        delay_data[0] <= in_data;
        for (stage = 1; stage < DELAY; stage = stage + 1)
            delay_data[stage] <= delay_data[stage-1];
    end

    // Stage A, frame phase

    wire        a_valid = delay_valid[DELAY-1];
    wire        a_start = delay_start[DELAY-1];
    reg  [13:0] frame_phase;

    wire [13:0] column_phase  = a_start ? 14'd0 : frame_phase;
    wire [14:0] phase_reduced = {1'b0, column_phase} - {1'b0, lo_m};
    wire [13:0] phase_raised  = column_phase + t_m;

    always @(posedge core_clock) begin
        if (a_valid)
            frame_phase <= phase_reduced[14] ? phase_raised : phase_reduced[13:0];
    end

    reg         b_valid;
    reg         b_start;
    reg         b_live;
    reg [127:0] b_data;
    reg [13:0]  b_phase;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            b_valid <= 1'b0;
            b_start <= 1'b0;
            b_live  <= 1'b0;
        end else begin
            b_valid <= a_valid;
            b_start <= a_start;
            b_live  <= delay_live[DELAY-1];
        end
    end

    always @(posedge line_gated_clock) if (line_clock_enable) begin
        b_data  <= delay_data[DELAY-1];
        b_phase <= column_phase;
    end

    // Stage B, rank comparisons

    reg         c_valid;
    reg         c_start;
    reg         c_live;
    reg [127:0] c_data;
    reg [16:0]  c_above;
    reg [4:0]   c_column_bytes;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            c_valid <= 1'b0;
            c_start <= 1'b0;
            c_live  <= 1'b0;
        end else begin
            c_valid <= b_valid;
            c_start <= b_start;
            c_live  <= b_live;
        end
    end

    always @(posedge line_gated_clock) if (line_clock_enable) begin
        c_data     <= b_data;
        c_above[0] <= 1'b0;
        for (bound = 1; bound <= 16; bound = bound + 1)
            c_above[bound] <= b_phase >= lo_table[(bound-1)*14 +: 14];

        // The column's client byte count closes the packing loop in stage C,
        // so it is formed here. lo_m is the table entry that c_above[count]
        // compares against, so one comparison replaces a 16-way select.
        c_column_bytes <= q_m + {4'd0, (count != 5'd0) && (b_phase >= lo_m)};
    end

    // Stage C, marks, shifts and packing state

    reg  [15:0] c_mark;
    reg  [63:0] c_shift;
    reg  [3:0]  z_low;
    reg         z_high;

    integer byte_index;

    always @(*) begin
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
            z_low  = (byte_index == 0) ? 4'd0 : z_table[(byte_index-1)*5 +: 4];
            z_high = z_table[byte_index*5];
            // Consecutive z differ by one exactly where byte s is stuff,
            // when the column phase does not cross lo between them.
            c_mark[byte_index] = (byte_index < count) &
                                 ((z_low[0] ~^ z_high) ^ c_above[byte_index] ^ c_above[byte_index+1]);
            c_shift[byte_index*4 +: 4] = z_low - {3'd0, c_above[byte_index]};
        end
    end

    reg         active;
    reg         frame_seen;
    reg         overflow_hold;
    reg         first_pending;
    reg  [2:0]  period;
    reg  [4:0]  length;
    reg  [4:0]  fill;
    reg         restart;
    reg         overflow_event;

    reg         timeout;
    reg  [5:0]  age;

    wire        keep        = c_live && enable_ok && line_ready && !restart && !overflow_hold && !overflow_event;
    wire        starting    = keep && !active && c_valid && (frame_seen || c_start);
    wire        packing     = keep && c_valid && (active || starting);
    wire [4:0]  use_length  = starting ? lane_count : length;
    wire [4:0]  fill_before = starting ? 5'd0 : fill;
    wire [5:0]  total       = {1'b0, fill_before} + {1'b0, c_column_bytes};
    wire        emit        = total >= {1'b0, use_length};
    wire        excess      = packing && (total >= {use_length, 1'b0});
    wire [4:0]  fill_after  = emit ? total[4:0] - use_length : total[4:0];

    // Short entries

    // A timeout writes the partial entry with what it holds. A column packed
    // in the same cycle joins it first, so no byte is held back or reordered,
    // and if that completes the entry it goes out whole as usual. Without a
    // column in the cycle the column byte count is stale, so the short
    // length is the fill alone.
    localparam [5:0] ENTRY_WAIT = 6'd50;

    wire        whole        = packing && emit;
    wire        timed_out    = timeout && keep && active && (fill != 5'd0);
    wire        cut          = timed_out && !whole;
    wire [4:0]  short_length = packing ? total[4:0] : fill;
    wire        fresh        = packing && (fill_before == 5'd0 || emit);

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            active        <= 1'b0;
            frame_seen    <= 1'b0;
            overflow_hold <= 1'b0;
            first_pending <= 1'b0;
            period        <= 3'd0;
            length        <= 5'd1;
            fill          <= 5'd0;
        end else begin
            if (!c_live)
                frame_seen <= 1'b0;
            else if (c_valid && c_start)
                frame_seen <= 1'b1;

            if (!c_live)
                overflow_hold <= 1'b0;
            else if (overflow_event || excess)
                overflow_hold <= 1'b1;

            if (!keep || excess) begin
                active <= 1'b0;
            end else if (starting) begin
                active        <= 1'b1;
                period        <= period + 3'd1;
                length        <= lane_count;
            end

            if (starting)
                first_pending <= 1'b1;
            if (whole || timed_out)
                first_pending <= 1'b0;

            if (cut)
                fill <= 5'd0;
            else if (packing)
                fill <= fill_after;
        end
    end

    // The age counts core cycles from the one that put the entry's first
    // byte in the partial entry, and timeout marks the 50th. It runs on
    // while no entry is pending, because only fresh restarts it and the fill
    // test in timed_out ignores it meanwhile. That keeps the packing sum's
    // compare out of the age's own logic.
    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            age     <= 6'd0;
            timeout <= 1'b0;
        end else begin
            age     <= fresh ? 6'd1 : age + 6'd1;
            timeout <= !fresh && age == ENTRY_WAIT - 6'd1;
        end
    end

    // Clock gate for stages D to F

    // The data flops of the later stages load only while a column is packed
    // or still on its way to the FIFO. Each stage's data is used only with
    // its column flag, which stays on the free clock, so a closed gate never
    // changes what is written.
    wire gate_enable;
    wire gated_clock;
    wire clock_enable;

    clock_gate gate (
        .clock       (core_clock),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gated_clock (gated_clock),
        .clock_enable(clock_enable)
    );

    reg         d_column;
    reg         d_emit;
    reg         d_first;
    reg         d_excess;
    reg [2:0]   d_period;
    reg [4:0]   d_fill;
    reg [4:0]   d_length;
    reg [127:0] d_data;
    reg [15:0]  d_mark;
    reg [63:0]  d_shift;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            d_column <= 1'b0;
            d_emit   <= 1'b0;
            d_excess <= 1'b0;
        end else begin
            d_column <= packing || timed_out;
            d_emit   <= emit || timed_out;
            d_excess <= excess;
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        d_first  <= starting | first_pending;
        d_period <= starting ? period + 3'd1 : period;
        d_fill   <= fill_before;
        d_length <= cut ? short_length : use_length;
        d_data   <= c_data;
        d_mark   <= c_mark;
        d_shift  <= c_shift;
    end

    // Stage D, compaction

    // Each byte moves down by its count of earlier stuff bytes, one bit of
    // that count per level, lowest first, so no two bytes ever meet.
    reg [127:0] pack_data;
    reg [15:0]  pack_valid;
    reg [63:0]  pack_shift;
    reg [127:0] level_data;
    integer     position;
    reg [15:0]  level_valid;
    reg [63:0]  level_shift;
    integer     level;
    integer     source;

    always @(*) begin
        pack_data  = d_data;
        pack_valid = d_mark;
        pack_shift = d_shift;
        for (level = 0; level < 4; level = level + 1) begin
            for (position = 0; position < 16; position = position + 1) begin
                source = position + (1 << level);
                if (source < 16 && pack_valid[source] && pack_shift[source*4 + level]) begin
                    level_data[position*8 +: 8]  = pack_data[source*8 +: 8];
                    level_valid[position]        = 1'b1;
                    level_shift[position*4 +: 4] = pack_shift[source*4 +: 4];
                end else begin
                    level_data[position*8 +: 8]  = pack_data[position*8 +: 8];
                    level_valid[position]        = pack_valid[position] & ~pack_shift[position*4 + level];
                    level_shift[position*4 +: 4] = pack_shift[position*4 +: 4];
                end
            end
            pack_data  = level_data;
            pack_valid = level_valid;
            pack_shift = level_shift;
        end
    end

    reg         e_column;
    reg         e_emit;
    reg         e_first;
    reg         e_excess;
    reg [2:0]   e_period;
    reg [4:0]   e_fill;
    reg [4:0]   e_length;
    reg [127:0] e_data;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            e_column <= 1'b0;
            e_emit   <= 1'b0;
            e_excess <= 1'b0;
        end else begin
            e_column <= d_column && !restart && !overflow_event;
            e_emit   <= d_emit;
            e_excess <= d_excess && !restart && !overflow_event;
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        e_first  <= d_first;
        e_period <= d_period;
        e_fill   <= d_fill;
        e_length <= d_length;
        e_data   <= pack_data;
    end

    // Stage E, alignment to the partial entry

    wire [3:0] carry_shift = e_length[3:0] - e_fill[3:0] - 4'd1;

    reg         f_column;
    reg         f_emit;
    reg         f_first;
    reg         f_excess;
    reg [2:0]   f_period;
    reg [4:0]   f_fill;
    reg [4:0]   f_length;
    reg [127:0] f_current;
    reg [127:0] f_carry;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            f_column <= 1'b0;
            f_emit   <= 1'b0;
            f_excess <= 1'b0;
        end else begin
            f_column <= e_column && !restart && !overflow_event;
            f_emit   <= e_emit;
            f_excess <= e_excess && !restart && !overflow_event;
        end
    end

    assign gate_enable = packing | timed_out | d_column | e_column | f_column;

    always @(posedge gated_clock) if (clock_enable) begin
        f_first   <= e_first;
        f_period  <= e_period;
        f_fill    <= e_fill;
        f_length  <= e_length;
        f_current <= e_data << {e_fill[3:0], 3'd0};
        f_carry   <= (e_data >> 8) >> {carry_shift, 3'd0};
    end

    // Stage F, entry assembly

    reg [127:0] partial;
    reg [127:0] merged;
    reg [127:0] entry;
    integer     slot;

    always @(*) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            merged[slot*8 +: 8] = (slot < f_fill) ? partial[slot*8 +: 8] : f_current[slot*8 +: 8];
            entry[slot*8 +: 8]  = (slot < f_length) ? merged[slot*8 +: 8] : 8'd0;
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        if (f_column)
            partial <= f_emit ? f_carry : merged;
    end

    reg        entry_valid;
    reg        entry_first;
    reg        entry_excess;
    reg [4:0]  entry_length;
    reg        blocked;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            entry_valid  <= 1'b0;
            entry_excess <= 1'b0;
        end else begin
            entry_valid  <= f_column && f_emit && !f_excess && !restart && !overflow_event;
            entry_excess <= f_excess && !restart && !overflow_event;
        end
    end

    always @(posedge gated_clock) if (clock_enable) begin
        entry_first     <= f_first;
        entry_length    <= f_length;
        fifo_write_data <= {7'd0, f_length, f_period, f_first, entry};
    end

    // FIFO write and overflow

    // write_ready low with the FIFO short of full means the FIFO is closed by
    // a reset of either side. It is emptied as a unit, so packing restarts
    // with a new first entry once it opens, and no overflow is counted.
    assign fifo_write_enable = entry_valid & (~blocked | entry_first);

    wire fifo_full   = fifo_write_fill == 10'd512;
    wire fifo_closed = ~fifo_write_ready & ~fifo_full;
    wire written     = fifo_write_enable & fifo_write_ready;
    wire overflow    = (fifo_write_enable & ~fifo_write_ready & fifo_full) | entry_excess;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset) begin
            blocked          <= 1'b1;
            restart          <= 1'b1;
            overflow_event   <= 1'b0;
            overflow_drop    <= 1'b0;
            written_bytes    <= 5'd0;
        end else begin
            restart        <= fifo_closed;
            overflow_event <= overflow;
            overflow_drop  <= overflow;

            if (overflow || fifo_closed)
                blocked <= 1'b1;
            else if (written)
                blocked <= 1'b0;

            written_bytes <= written ? entry_length : 5'd0;
        end
    end

    // Status bundle for tx

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset)
            client_status <= 50'd0;
        else
            client_status <= {window_cn_sum, window_cycles, active, enable_ok,
                              first_lane, lane_count, period};
    end

`ifndef SYNTHESIS
    reg [4:0] mark_total;
    integer   mark;

    always @(*) begin
        mark_total = 5'd0;
        for (mark = 0; mark < 16; mark = mark + 1)
            mark_total = mark_total + {4'd0, d_mark[mark]};
    end

    // Data flops have no reset, so checks start one cycle after the core
    // reset ends.
    reg checks_on;

    always @(posedge core_clock or posedge local_reset) begin
        if (local_reset)
            checks_on <= 1'b0;
        else
            checks_on <= 1'b1;
    end

    reg [128*DELAY-1:0] delay_flat;

    always @(*) begin
        for (stage = 0; stage < DELAY; stage = stage + 1)
            delay_flat[128*stage +: 128] = delay_data[stage];
    end

    clock_gate_check #(.WIDTH(128 * (DELAY + 3) + 14 + 17 + 5)) line_gate_check (
        .clock (core_clock),
        .reset (local_reset),
        .enable(line_awake),
        .state ({in_data, delay_flat, b_data, b_phase, c_data, c_above, c_column_bytes})
    );

    // Short entries and lengths, a stage at a time beside the data path
    reg [3:0]  cut_line;
    reg [19:0] length_line;

    always @(posedge core_clock) begin
        cut_line    <= {cut_line[2:0], cut};
        length_line <= {length_line[14:0], use_length};
    end

    wire [4:0] write_count = fifo_write_data[136:132];

    always @(posedge core_clock) begin
        if (checks_on) begin
            if (fifo_write_enable && (write_count == 5'd0 || write_count > length_line[19:15]))
                $error("gmp_demapper: entry of %0d bytes on %0d lanes", write_count, length_line[19:15]);
            if (fifo_write_enable && !cut_line[3] && write_count != length_line[19:15])
                $error("gmp_demapper: short entry of %0d bytes without a timeout", write_count);
            if (fifo_write_enable && fifo_write_data[143:137] != 7'd0)
                $error("gmp_demapper: entry flag bits above the count are set");
            if (active && fill >= length)
                $error("gmp_demapper: partial entry of %0d bytes on %0d lanes", fill, length);
            if (active && fill != 5'd0 && (age == 6'd0 || age > ENTRY_WAIT))
                $error("gmp_demapper: partial entry aged %0d cycles", age);
            if (fifo_write_enable && !fifo_write_ready && fifo_full && !overflow)
                $error("gmp_demapper: entry dropped at a full FIFO without an overflow");
            if (frame_begin && in_live && ((|delay_valid) || b_valid || c_valid))
                $error("gmp_demapper: frame start with the previous frame still in the table pipeline");
            if (a_valid && build_step != 4'd0)
                $error("gmp_demapper: column reached the phase stage before its table was built");
            if (d_column && pack_valid != ((16'd1 << mark_total) - 16'd1))
                $error("gmp_demapper: compaction did not close up the marked bytes");
        end
    end
`endif

endmodule
