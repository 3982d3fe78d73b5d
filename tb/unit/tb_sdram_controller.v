`timescale 1ns/1ps
// Behavioural SDR SDRAM with timing checks, 64 rows per bank held
module sdram_memory #(
    parameter CAS_LATENCY      = 3,
    parameter T_RCD            = 2,
    parameter T_RP             = 2,
    parameter T_RAS            = 5,
    parameter T_RC             = 7,
    parameter T_RFC            = 7,
    parameter T_WR             = 2,
    parameter T_MRD            = 2,
    parameter T_RRD            = 2,
    parameter REFRESH_INTERVAL = 780,
    parameter POWER_UP_WAIT    = 20000,
    parameter BURST_LENGTH     = 8,
    parameter real T_AC        = 6.0,
    parameter real T_OH        = 2.5,
    parameter real T_HZ        = 6.0,
    parameter real T_LZ        = 1.0,
    parameter real T_IS        = 2.0,
    parameter real T_IH        = 1.0,
    // input register window of the FPGA, added to the invalid part of each read word
    parameter real CAPTURE_SETUP = 0.378,
    parameter real CAPTURE_HOLD  = 0.285
) (
    input             clk,
    input             cke,
    input             cs_n,
    input             ras_n,
    input             cas_n,
    input             we_n,
    input      [1:0]  ba,
    input      [11:0] a,
    input      [3:0]  dqm,
    input      [31:0] dq_in,
    input             host_drive,
    input             host_reset,
    output reg [31:0] dq_out,
    output reg        dq_drive
);

    reg [31:0] storage [0:131071];
    reg [5:0]  row_tag [0:255];
    reg        row_used [0:255];

    function [31:0] initial_word(input integer index);
        initial_word = index * 32'h9e3779b1 + 32'h5a5a0000;
    endfunction

    integer errors = 0, edges = 0, refreshes = 0, init_sequences = 0, worst_refresh_gap = 0;
    integer write_beats = 0, read_beats = 0;
    integer i;

    // idle bus cycles, split by whether the words on either side of the gap
    // go the same way or turn the bus around
    integer idle_run = 0, idle_turnaround = 0, idle_same = 0;
    reg     beat_seen, beat_write, last_beat_write = 0;

    // bank state
    reg        active [0:3];
    reg [11:0] open_row [0:3];
    integer    last_activate [0:3], last_precharge [0:3], last_write_end [0:3], last_read [0:3];
    integer    last_activate_any, last_refresh, last_mode, last_column, last_precharge_any, last_command;
    reg        initialised, in_init, mode_seen;
    integer    init_refreshes;

    // write burst in progress
    integer    write_left;
    reg [16:0] write_index;

    // read beats by edge number
    reg        plan_valid [0:63];
    reg [16:0] plan_index [0:63];

    initial begin
        for (i = 0; i < 131072; i = i + 1) storage[i] = initial_word(i);
        for (i = 0; i < 256; i = i + 1) row_used[i] = 0;
        for (i = 0; i < 64; i = i + 1) plan_valid[i] = 0;
        for (i = 0; i < 4; i = i + 1) begin
            active[i] = 0; last_activate[i] = -1000; last_precharge[i] = -1000;
            last_write_end[i] = -1000; last_read[i] = -1000;
        end
        last_activate_any = -1000; last_refresh = -1000; last_mode = -1000; last_column = -1000;
        last_precharge_any = -1000; last_command = 0;
        initialised = 0; in_init = 0; mode_seen = 0; init_refreshes = 0; write_left = 0;
        dq_out = 32'bz; dq_drive = 0;
    end

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 20) $display("ERROR %0t sdram edge %0d: %0s", $time, edges, what);
        end
    endtask

    function [16:0] index_of(input [1:0] bank, input [11:0] row, input [8:0] column);
        index_of = {bank, row[5:0], column};
    endfunction

    // Input setup and hold at the SDRAM. The host's reset presets chip
    // select and masks at any time, so the checks pause around it, and a write
    // burst that it cuts short takes whatever is on the bus.
    realtime last_change = 0, last_edge = -100, last_reset = -100;
    reg      reset_in_burst = 0;
    always @(host_reset) begin
        last_reset = $realtime;
        if (host_reset && write_left > 0) reset_in_burst = 1;
    end
    wire quiet = $realtime - last_reset > 20.0 && $realtime > 50;

    always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or dq_in or host_drive) begin
        last_change = $realtime;
        if ($realtime - last_edge < T_IH && quiet) fail("input changed inside tIH");
    end

    // both sides driving the data bus
    always @(host_drive or dq_drive)
        if (host_drive && dq_drive) fail("data bus driven from both ends");

    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

    // Clock enable low stands for a reset of the host. Bursts in flight are
    // dropped, and the power-up wait counts again from the rising edge.
    always @(posedge clk) if (!cke) begin
        edges = edges + 1;
        last_command = edges;
        initialised = 0; in_init = 0; write_left = 0;
        for (i = 0; i < 64; i = i + 1) plan_valid[i] = 0;
        dq_out <= #(T_HZ) 32'bz;
        dq_drive <= #(T_HZ) 1'b0;
    end

    always @(posedge clk) if (cke) begin
        last_edge = $realtime;
        edges = edges + 1;
        if ($realtime - last_change < T_IS && quiet) fail("input changed inside tIS");
        if (host_reset && !cs_n && $realtime - last_reset > 10.0) fail("command while the host is in reset");

        beat_seen = 0; beat_write = 0;

        // write data
        if (write_left == 0) reset_in_burst = 0;
        if (write_left > 0) begin
            if (reset_in_burst) storage[write_index] = 32'bx;
            else if (dqm != 4'h0) fail("mask set inside a write burst");
            else if (^dq_in === 1'bx || !host_drive) fail("write data unknown or not driven");
            else storage[write_index] = dq_in;
            write_index[2:0] = write_index[2:0] + 1;
            write_left = write_left - 1;
            write_beats = write_beats + 1;
            beat_seen = 1; beat_write = 1;
        end

        // read data out
        if (plan_valid[edges % 64]) begin
            if (!dq_drive) dq_drive <= #(T_LZ) 1'b1;
            dq_out <= #(T_OH - CAPTURE_HOLD) 32'bx;
            dq_out <= #(T_AC + CAPTURE_SETUP) storage[plan_index[edges % 64]];
            plan_valid[edges % 64] = 0;
            read_beats = read_beats + 1;
            beat_seen = 1;
        end else if (dq_drive) begin
            dq_out   <= #(T_OH - CAPTURE_HOLD) 32'bx;
            dq_out   <= #(T_HZ) 32'bz;
            dq_drive <= #(T_HZ) 1'b0;
        end

        if (!cs_n) begin
            case (command[2:0])
                3'b111: ;
                3'b011: begin // activate
                    if (!initialised) fail("activate before initialisation");
                    if (active[ba]) fail("activate of an active bank");
                    if (edges - last_precharge[ba] < T_RP) fail("tRP before activate");
                    if (edges - last_activate[ba] < T_RC) fail("tRC");
                    if (edges - last_activate_any < T_RRD) fail("tRRD");
                    if (edges - last_refresh < T_RFC) fail("tRFC before activate");
                    if (edges - last_mode < T_MRD) fail("tMRD before activate");
                    if (a[11:6] != 0) fail("row outside the 64 rows held by the model");
                    if (row_used[{ba, a[5:0]}] && row_tag[{ba, a[5:0]}] != a[11:6]) fail("row alias");
                    row_used[{ba, a[5:0]}] = 1; row_tag[{ba, a[5:0]}] = a[11:6];
                    active[ba] = 1; open_row[ba] = a; last_activate[ba] = edges; last_activate_any = edges;
                end
                3'b101, 3'b100: begin // read, write
                    if (!active[ba]) fail("column command to an idle bank");
                    if (edges - last_activate[ba] < T_RCD) fail("tRCD");
                    if (a[2:0] != 0) fail("burst not aligned to 8 words");
                    if (a[10]) fail("auto precharge");
                    if (edges - last_column < BURST_LENGTH) fail("burst interrupted");
                    last_column = edges;
                    if (command[0] == 1'b0) begin
                        write_left = BURST_LENGTH; write_index = index_of(ba, open_row[ba], a[8:0]);
                        last_write_end[ba] = edges + BURST_LENGTH - 1;
                        // first word is taken at this edge
                        if (dqm != 4'h0) fail("mask set inside a write burst");
                        else if (^dq_in === 1'bx || !host_drive) fail("write data unknown or not driven");
                        else storage[write_index] = dq_in;
                        write_index[2:0] = write_index[2:0] + 1;
                        write_left = write_left - 1;
                        write_beats = write_beats + 1;
                        beat_seen = 1; beat_write = 1;
                    end else begin
                        last_read[ba] = edges;
                        for (i = 0; i < BURST_LENGTH; i = i + 1) begin
                            plan_valid[(edges + CAS_LATENCY - 1 + i) % 64] = 1;
                            plan_index[(edges + CAS_LATENCY - 1 + i) % 64] = index_of(ba, open_row[ba], {a[8:3], i[2:0]});
                        end
                    end
                end
                3'b010: begin // precharge
                    for (i = 0; i < 4; i = i + 1) begin
                        if ((a[10] || ba == i) && active[i]) begin
                            if (edges - last_activate[i] < T_RAS) fail("tRAS");
                            if (edges - last_write_end[i] < T_WR) fail("tWR");
                            if (edges - last_read[i] < BURST_LENGTH) fail("read burst cut by precharge");
                            active[i] = 0;
                        end
                        if (a[10] || ba == i) last_precharge[i] = edges;
                    end
                    last_precharge_any = edges;
                    if (a[10] && edges - last_command >= POWER_UP_WAIT) begin
                        in_init = 1; init_refreshes = 0; initialised = 0; mode_seen = 0;
                    end else if (!initialised && !in_init) fail("precharge before the power-up wait");
                end
                3'b001: begin // refresh
                    if (!initialised && !in_init) fail("refresh before the power-up wait");
                    for (i = 0; i < 4; i = i + 1) if (active[i]) fail("refresh with a bank active");
                    if (edges - last_precharge_any < T_RP) fail("tRP before refresh");
                    if (edges - last_refresh < T_RFC) fail("tRFC between refreshes");
                    if (initialised && edges - last_refresh > worst_refresh_gap) worst_refresh_gap = edges - last_refresh;
                    last_refresh = edges; refreshes = refreshes + 1;
                    if (in_init) init_refreshes = init_refreshes + 1;
                end
                3'b000: begin // mode register
                    if (!in_init || init_refreshes < 2) fail("mode register set out of sequence");
                    for (i = 0; i < 4; i = i + 1) if (active[i]) fail("mode register set with a bank active");
                    if (edges - last_refresh < T_RFC) fail("tRFC before mode register set");
                    if (a[2:0] != 3'b011 || a[3] || a[6:4] != CAS_LATENCY || a[9] || a[8:7] != 0)
                        fail("mode register value");
                    last_mode = edges; in_init = 0; initialised = 1; init_sequences = init_sequences + 1;
                end
                default: fail("unknown command");
            endcase
            if (command[2:0] != 3'b111) last_command = edges;
        end

        if (!beat_seen) begin
            idle_run = idle_run + 1;
        end else begin
            if (beat_write != last_beat_write) idle_turnaround = idle_turnaround + idle_run;
            else idle_same = idle_same + idle_run;
            idle_run = 0; last_beat_write = beat_write;
        end
    end

endmodule

// Controller bench: directed accesses, the capture load with readback, and
// sdram_reset alone in mid-traffic
module tb_sdram_controller;
    parameter RUN_CYCLES       = 100000;
    parameter READBACK         = 1;      // 0 none, 1 as fast as the controller takes it
    parameter CAPTURE          = 1;
    parameter BATCH_WRITES     = 0;      // hold capture bursts until two are waiting or one has waited 40 cycles
    parameter BACKLOG_LIMIT    = 16;     // bursts a capture channel may hold back
    parameter real CLOCK_DELAY  = 3.78;  // ODDRX1F to the SDRAM clock pin, with the board
    parameter real OUTPUT_DELAY = 4.03;  // output register to the SDRAM pin, with the board
    parameter real ENABLE_DELAY = 4.12;  // tristate register to the SDRAM pin, with the board
    parameter real INPUT_DELAY  = 1.76;  // SDRAM pin to the input register, with the board
    parameter integer SEED = 1;

    reg clock = 0, reset = 1;
    always #5 clock = ~clock;

    reg         command_valid = 0, command_write = 0;
    reg  [22:0] command_address = 0;
    wire        command_ready, write_data_next, read_data_valid, ready, refresh_pulse;
    reg  [31:0] write_data;
    wire [31:0] read_data, write_bursts, read_bursts, refreshes;
    wire [3:0]  io_command, io_mask;
    wire [1:0]  io_bank;
    wire [11:0] io_address;
    wire [31:0] io_write_data, io_read_data;
    wire        io_write_enable;

    sdram_controller dut (
        .sdram_clock(clock), .sdram_reset(reset),
        .command_valid(command_valid), .command_ready(command_ready), .command_write(command_write),
        .command_address(command_address), .write_data_next(write_data_next), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data(read_data), .ready(ready), .refresh_pulse(refresh_pulse),
        .write_bursts(write_bursts), .read_bursts(read_bursts), .refreshes(refreshes),
        .io_command(io_command), .io_bank(io_bank), .io_address(io_address), .io_mask(io_mask),
        .io_write_data(io_write_data), .io_write_enable(io_write_enable), .io_read_data(io_read_data));

    wire        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
    wire [1:0]  pin_ba;
    wire [11:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq;

    sdram_io pins (
        .sdram_clock(clock), .sdram_reset(reset),
        .io_command(io_command), .io_bank(io_bank), .io_address(io_address), .io_mask(io_mask),
        .io_write_data(io_write_data), .io_write_enable(io_write_enable), .io_read_data(io_read_data),
        .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
        .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
        .sdram_dqm(pin_dqm), .sdram_dq(pin_dq));

    // board: pins at the SDRAM end
    wire [31:0] fpga_out, fpga_release;
    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : probe
            assign fpga_out[p]     = pins.data_pin[p].out_bit;
            assign fpga_release[p] = pins.data_pin[p].tristate;
        end
    endgenerate

    wire        memory_clk;
    wire        memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_host_drive;
    wire [1:0]  memory_ba;
    wire [11:0] memory_a;
    wire [3:0]  memory_dqm;
    wire [31:0] memory_dq_in, memory_dq_out;
    wire        memory_drive;

    assign #(CLOCK_DELAY) memory_clk = pin_clk;
    assign #(OUTPUT_DELAY) {memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_a, memory_dqm}
        = {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm};
    assign #(OUTPUT_DELAY) memory_dq_in = fpga_out;
    assign #(ENABLE_DELAY) memory_host_drive = !fpga_release[0];
    assign #(INPUT_DELAY) pin_dq = memory_drive ? memory_dq_out : 32'bz;

    sdram_memory memory (
        .clk(memory_clk), .cke(memory_cke), .cs_n(memory_cs_n), .ras_n(memory_ras_n), .cas_n(memory_cas_n),
        .we_n(memory_we_n), .ba(memory_ba), .a(memory_a), .dqm(memory_dqm), .dq_in(memory_dq_in),
.host_drive(memory_host_drive), .host_reset(reset), .dq_out(memory_dq_out), .dq_drive(memory_drive));

    // expected memory contents, updated as write words are handed over
    reg [31:0] shadow [0:131071];
    integer i;
    initial for (i = 0; i < 131072; i = i + 1) shadow[i] = memory.initial_word(i);

    function [16:0] index_of(input [22:0] address);
        index_of = {address[22:21], address[14:9], address[8:0]};
    endfunction

    // accepted bursts waiting for their data
    reg [22:0] write_queue [0:15];
    reg [22:0] read_queue [0:63];
    integer write_head = 0, write_tail = 0, write_beat = 0;
    integer read_head = 0, read_tail = 0, read_beat = 0;
    integer errors = 0, cycle = 0, reads_checked = 0;
    integer write_pass = 0;

    always @(*) write_data = {write_pass[7:0] ^ write_queue[write_head % 16][7:0], 1'b1,
                              write_queue[write_head % 16] + write_beat[2:0]};

    always @(negedge clock) cycle = cycle + 1;

    // The write pointer moves 1 ns after the edge, so the controller takes
    // the word that was offered before it.
    always @(posedge clock) begin
        if (reset) begin
            if (command_ready) begin errors = errors + 1; $display("ERROR %0t command_ready while in reset", $time); end
        end
        if (command_valid && command_ready) begin
            if (command_address[2:0] != 0) begin errors = errors + 1; $display("ERROR bench address"); end
            if (command_write) begin write_queue[write_tail % 16] = command_address; write_tail = write_tail + 1; end
            else begin read_queue[read_tail % 64] = command_address; read_tail = read_tail + 1; end
        end
        if (write_data_next) begin
            if (write_head == write_tail) begin errors = errors + 1; $display("ERROR %0t write_data_next with no write", $time); end
            shadow[index_of(write_queue[write_head % 16] + write_beat)] = write_data;
        end
        if (read_data_valid) begin
            if (read_head == read_tail) begin errors = errors + 1; $display("ERROR %0t read data with no read", $time); end
            else if (read_data !== shadow[index_of(read_queue[read_head % 64] + read_beat)]) begin
                errors = errors + 1;
                if (errors < 20) $display("ERROR %0t read %h word %0d got %h want %h", $time, read_queue[read_head % 64],
                    read_beat, read_data, shadow[index_of(read_queue[read_head % 64] + read_beat)]);
            end
            reads_checked = reads_checked + 1;
            read_beat = read_beat + 1;
            if (read_beat == 8) begin read_beat = 0; read_head = read_head + 1; end
        end
        if (write_data_next) begin
            #1 write_beat = write_beat + 1;
            if (write_beat == 8) begin write_beat = 0; write_head = write_head + 1; end
        end
    end

    // one command through the port
    task issue(input write, input [22:0] address);
        begin
            @(negedge clock);
            command_valid = 1; command_write = write; command_address = address;
            @(posedge clock);
            while (!command_ready) @(posedge clock);
            #1 command_valid = 0;
        end
    endtask

    task drain;
        begin
            while (write_head != write_tail || read_head != read_tail) @(posedge clock);
            repeat (20) @(posedge clock);
        end
    endtask

    function [22:0] address(input integer bank, input integer row, input integer column);
        address = {bank[1:0], row[11:0], column[8:0]};
    endfunction

    // capture load
    reg        load_on = 0;
    integer    accumulator [0:3];
    integer    backlog [0:3];
    integer    pointer [0:3];
    integer    ready_time [0:255];
    integer    ready_head [0:3];
    integer    ready_tail [0:3];
    integer    worst_wait = 0, worst_backlog = 0, capture_bursts = 0, readback_bursts = 0;
    integer    offered_bursts = 0;
    integer    readback_pointer = 0, turn = 0, channel, pick, k;
    integer    window_start = 0, window_cycles = 0, data_cycles = 0, window_refreshes = 0;
    integer    window_reads = 0, window_writes = 0, oldest;
    integer    bus_words_start = 0, bus_words = 0;
    integer    turnaround_start = 0, same_start = 0;
    integer    seed = SEED;

    // 45 MB/s per channel with the lane 100 ppm fast and our clock 100 ppm slow
    localparam integer RATE_STEP      = 4500900;
    localparam integer RATE_THRESHOLD = 320000000;

    always @(posedge clock) begin
        if (load_on) begin
            window_cycles = window_cycles + 1;
            // A write word and a read word handed over in one cycle sit on the
            // bus in two different cycles, so each counts.
            data_cycles = data_cycles + write_data_next + read_data_valid;
            if (refresh_pulse) window_refreshes = window_refreshes + 1;
            if (command_valid && command_ready) begin
                if (command_write) begin
                    channel = command_address[22:21];
                    k = cycle - ready_time[channel * 64 + ready_head[channel] % 64];
                    if (k > worst_wait) worst_wait = k;
                    ready_head[channel] = ready_head[channel] + 1;
                    backlog[channel] = backlog[channel] - 1;
                    pointer[channel] = (pointer[channel] + 8) % (32 * 512);
                    capture_bursts = capture_bursts + 1;
                end else begin
                    readback_pointer = (readback_pointer + 8) % (4 * 32 * 512);
                    readback_bursts = readback_bursts + 1;
                end
            end
            if (CAPTURE) begin
                for (channel = 0; channel < 4; channel = channel + 1) begin
                    accumulator[channel] = accumulator[channel] + RATE_STEP;
                    if (accumulator[channel] >= RATE_THRESHOLD) begin
                        accumulator[channel] = accumulator[channel] - RATE_THRESHOLD;
                        ready_time[channel * 64 + ready_tail[channel] % 64] = cycle;
                        ready_tail[channel] = ready_tail[channel] + 1;
                        backlog[channel] = backlog[channel] + 1;
                        offered_bursts = offered_bursts + 1;
                        if (backlog[channel] > worst_backlog) worst_backlog = backlog[channel];
                    end
                end
            end

            // capture first, round robin between channels, then readback
            #1;
            pick = -1;
            for (k = 0; k < 4; k = k + 1) begin
                channel = (turn + k) % 4;
                if (pick < 0 && backlog[channel] > 0) begin
                    oldest = cycle - ready_time[channel * 64 + ready_head[channel] % 64];
                    if (!BATCH_WRITES || backlog[channel] > 1 || oldest >= 40 || !READBACK) pick = channel;
                end
            end
            if (pick >= 0) begin
                command_valid = 1; command_write = 1;
                command_address = address(pick, pointer[pick] / 512, pointer[pick] % 512);
                turn = (pick + 1) % 4;
            end else if (READBACK && read_tail - read_head < 8) begin
                command_valid = 1; command_write = 0;
                command_address = address(readback_pointer / (32 * 512), 32 + (readback_pointer / 512) % 32,
                                          readback_pointer % 512);
            end else begin
                command_valid = 0;
            end
        end
    end

    integer n;
    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            accumulator[k] = ($random(seed) & 32'h7fffffff) % RATE_THRESHOLD;
            backlog[k] = 0; pointer[k] = 0; ready_head[k] = 0; ready_tail[k] = 0;
        end
        repeat (10) @(posedge clock);
        #2 reset = 0;

        // power-up sequence
        wait (ready);
        repeat (4) @(posedge clock);
        if (memory.init_sequences != 1) begin errors = errors + 1; $display("ERROR no power-up sequence seen"); end
        if (cycle < 20000) begin errors = errors + 1; $display("ERROR ready after %0d cycles", cycle); end

        // directed accesses: one bank, all banks, row change, read then write, write then read
        issue(1, address(0, 0, 0));
        issue(0, address(0, 0, 0));
        drain;
        for (k = 0; k < 4; k = k + 1) issue(1, address(k, 3, 64));
        for (k = 0; k < 4; k = k + 1) issue(0, address(3 - k, 3, 64));
        drain;
        issue(1, address(1, 5, 0));
        issue(1, address(1, 6, 8));
        issue(0, address(1, 5, 0));
        issue(0, address(1, 6, 8));
        issue(1, address(1, 5, 0));
        issue(0, address(1, 5, 0));
        issue(0, address(2, 7, 16));
        issue(1, address(2, 7, 16));
        issue(0, address(2, 7, 16));
        drain;
        for (n = 0; n < 200; n = n + 1) issue(1, address(3, 9 + n / 64, (n % 64) * 8));
        for (n = 0; n < 200; n = n + 1) issue(0, address(3, 9 + n / 64, (n % 64) * 8));
        drain;
        $display("directed: %0d words checked, errors=%0d", reads_checked, errors);

        // capture load with readback
        write_pass = 1;
        @(negedge clock);
        load_on = 1;
        bus_words_start = memory.write_beats + memory.read_beats;
        turnaround_start = memory.idle_turnaround; same_start = memory.idle_same;
        repeat (RUN_CYCLES) @(posedge clock);
        #2 load_on = 0; command_valid = 0;
        bus_words = memory.write_beats + memory.read_beats - bus_words_start;
        $display("MEASURE cycles=%0d data_cycles=%0d share=%0.1f%% bus_words=%0d capture_bursts=%0d offered=%0d readback_bursts=%0d refreshes=%0d",
                 window_cycles, data_cycles, 100.0 * data_cycles / window_cycles, bus_words, capture_bursts,
                 offered_bursts, readback_bursts, window_refreshes);

        // words at the port against words at the memory, apart from the bursts in flight at either end
        if (data_cycles - bus_words > 24 || bus_words - data_cycles > 24) begin
            errors = errors + 1;
            $display("ERROR %0d data words at the controller port but %0d on the SDRAM bus", data_cycles, bus_words);
        end
        $display("MEASURE idle bus cycles between words that turn the bus around=%0d, that go the same way=%0d",
                 memory.idle_turnaround - turnaround_start, memory.idle_same - same_start);
        $display("MEASURE worst_capture_wait=%0d cycles worst_backlog=%0d bursts end_backlog=%0d,%0d,%0d,%0d",
                 worst_wait, worst_backlog, backlog[0], backlog[1], backlog[2], backlog[3]);
        $display("MEASURE capture=%0.1f MB/s readback=%0.1f MB/s worst_refresh_gap=%0d cycles",
                 capture_bursts * 32.0 * 100.0 / window_cycles, readback_bursts * 32.0 * 100.0 / window_cycles,
                 memory.worst_refresh_gap);
        if (CAPTURE && worst_backlog > BACKLOG_LIMIT) begin
            errors = errors + 1; $display("ERROR capture backlog %0d bursts over %0d", worst_backlog, BACKLOG_LIMIT);
        end
        if (CAPTURE && offered_bursts - capture_bursts > 8) begin
            errors = errors + 1; $display("ERROR capture not sustained");
        end
        if (memory.worst_refresh_gap > 780 + 32) begin
            errors = errors + 1; $display("ERROR refresh gap %0d", memory.worst_refresh_gap);
        end
        drain;

        // the last 32 bursts of each channel
        n = reads_checked;
        for (k = 0; k < 4; k = k + 1)
            for (channel = 32; channel > 0; channel = channel - 1)
                if (CAPTURE) issue(0, address(k, ((pointer[k] + 32 * 512 - 8 * channel) % (32 * 512)) / 512,
                                              (pointer[k] + 32 * 512 - 8 * channel) % 512));
        drain;
        $display("captured data: %0d words checked", reads_checked - n);

        // sdram_reset alone in the middle of a burst, an access in the first cycle after it
        for (n = 0; n < 8; n = n + 1) begin
            @(negedge clock);
            command_valid = 1; command_write = n % 2; command_address = address(n % 4, 20, 8 * n);
            @(posedge clock);
            while (!command_ready) @(posedge clock);
        end
        #1 command_valid = 0;
        repeat (6) @(posedge clock);
        #3 reset = 1;
        repeat (20) @(posedge clock);
        #2 reset = 0;
        write_head = write_tail; write_beat = 0; read_head = read_tail; read_beat = 0;
        command_valid = 1; command_write = 1; command_address = address(2, 30, 128);
        @(posedge clock);
        while (!command_ready) @(posedge clock);
        #1 command_valid = 0;
        issue(0, address(2, 30, 128));
        drain;
        if (memory.init_sequences != 2) begin errors = errors + 1; $display("ERROR power-up sequence not repeated after reset"); end

        errors = errors + memory.errors;
        $display("%s sdram_controller reads=%0d writes=%0d refreshes=%0d memory_errors=%0d errors=%0d",
                 errors == 0 && reads_checked > 1000 ? "PASS" : "FAIL", read_bursts, write_bursts, memory.refreshes,
                 memory.errors, errors);
        $finish;
    end

    initial begin
        #(1.0e9);
        $display("FAIL sdram_controller timed out");
        $finish;
    end
endmodule
