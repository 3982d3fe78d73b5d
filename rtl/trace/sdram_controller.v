// SDR SDRAM controller for trace capture
//
// Commands are carried out in order from a two-entry queue, with one open row
// per bank. The command at the head of the queue precharges and activates its
// bank while the burst before it is still on the bus, so bursts to open rows
// follow each other without a gap. A refresh falls due every REFRESH_INTERVAL
// cycles and goes ahead of the queue: every bank is precharged, one auto
// refresh is issued, and rows are opened again as commands need them.
module sdram_controller #(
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
    parameter READ_PIPELINE    = 4
) (
    input  wire        sdram_clock,
    input  wire        sdram_reset,

    input  wire        command_valid,
    output wire        command_ready,
    input  wire        command_write,
    input  wire [22:0] command_address,

    output reg         write_data_next,
    input  wire [31:0] write_data,
    output reg         read_data_valid,
    output reg  [31:0] read_data,

    output reg         ready,
    output reg         refresh_pulse,
    output reg  [31:0] write_bursts,
    output reg  [31:0] read_bursts,
    output reg  [31:0] refreshes,

    output reg  [3:0]  io_command,
    output reg  [1:0]  io_bank,
    output reg  [11:0] io_address,
    output reg  [3:0]  io_mask,
    output reg  [31:0] io_write_data,
    output reg         io_write_enable,
    input  wire [31:0] io_read_data
);

    // {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] DESELECT  = 4'b1111;
    localparam [3:0] ACTIVE    = 4'b0011;
    localparam [3:0] READ      = 4'b0101;
    localparam [3:0] WRITE     = 4'b0100;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] REFRESH   = 4'b0001;
    localparam [3:0] MODE      = 4'b0000;

    // Mode register: burst length 8, sequential, CAS latency, burst writes
    localparam [2:0]  CAS_FIELD  = CAS_LATENCY;
    localparam [11:0] MODE_VALUE = {5'b00000, CAS_FIELD, 1'b0, 3'b011};

    // A write after a read waits until the SDRAM has let go of the bus. With
    // our pad and board delays that is one cycle more than the burst and the
    // CAS latency.
    localparam READ_TO_WRITE = CAS_LATENCY + BURST_LENGTH + 1;
    localparam WRITE_TO_PRECHARGE = BURST_LENGTH - 1 + T_WR;

    localparam TIMER_BITS   = 5;
    localparam WAIT_BITS    = $clog2(POWER_UP_WAIT + 1);
    localparam REFRESH_BITS = $clog2(REFRESH_INTERVAL);

    localparam [TIMER_BITS-1:0] CYCLES_RCD   = T_RCD;
    localparam [TIMER_BITS-1:0] CYCLES_RP    = T_RP;
    localparam [TIMER_BITS-1:0] CYCLES_RAS   = T_RAS;
    localparam [TIMER_BITS-1:0] CYCLES_RC    = T_RC;
    localparam [TIMER_BITS-1:0] CYCLES_RFC   = T_RFC;
    localparam [TIMER_BITS-1:0] CYCLES_MRD   = T_MRD;
    localparam [TIMER_BITS-1:0] CYCLES_RRD   = T_RRD;
    localparam [TIMER_BITS-1:0] CYCLES_BURST = BURST_LENGTH;
    localparam [TIMER_BITS-1:0] CYCLES_READ_TO_WRITE      = READ_TO_WRITE;
    localparam [TIMER_BITS-1:0] CYCLES_WRITE_TO_PRECHARGE = WRITE_TO_PRECHARGE;
    localparam [WAIT_BITS-1:0]    LAST_POWER_UP_COUNT = POWER_UP_WAIT - 1;
    localparam [REFRESH_BITS-1:0] LAST_REFRESH_COUNT  = REFRESH_INTERVAL - 1;

    genvar g;

    function [11:0] row_of;
        input [47:0] rows;
        input [1:0]  bank;
        begin
            case (bank)
                2'd0:    row_of = rows[11:0];
                2'd1:    row_of = rows[23:12];
                2'd2:    row_of = rows[35:24];
                default: row_of = rows[47:36];
            endcase
        end
    endfunction

    // Command queue
    //
    // The queue opens in the cycle after the reset ends and takes commands
    // before the power-up sequence is done. They wait at the head until then.
    reg        accepting;
    reg        head_valid;
    reg        head_write;
    reg [22:0] head_address;
    reg        second_valid;
    reg        second_write;
    reg [22:0] second_address;

    wire column_issue;
    wire push = command_valid && command_ready;
    wire pop  = column_issue;

    assign command_ready = accepting && !second_valid;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            accepting    <= 1'b0;
            head_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            accepting <= 1'b1;
            if (pop) begin
                head_valid   <= second_valid || push;
                second_valid <= 1'b0;
            end else if (push) begin
                head_valid   <= 1'b1;
                second_valid <= head_valid;
            end
        end
    end

    wire load_head_from_port = (pop && !second_valid) || (!pop && !head_valid);

    always @(posedge sdram_clock) begin
        if (load_head_from_port) begin
            head_write   <= command_write;
            head_address <= command_address;
        end else if (pop) begin
            head_write   <= second_write;
            head_address <= second_address;
        end

        if (push && !pop && head_valid) begin
            second_write   <= command_write;
            second_address <= command_address;
        end
    end

    wire [1:0]  head_bank   = head_address[22:21];
    wire [11:0] head_row    = head_address[20:9];
    wire [8:0]  head_column = head_address[8:0];

    // Bank state
    reg [3:0]  bank_open;
    reg [47:0] open_rows;

    wire [3:0] ras_done;
    wire [3:0] data_done;
    wire [3:0] rcd_done;
    wire [3:0] rc_done;
    wire [3:0] rp_done;
    wire       rrd_done;
    wire       bus_done;
    wire       read_to_write_done;
    wire       command_done;

    reg        running;
    reg        refresh_due;
    reg        init_refresh;
    reg        init_mode;
    reg        power_up_done;

    // Row hit of the head, kept in flops. A head taken from the port is
    // compared in the cycle after, from its own register, so the port's
    // address never reaches the bank compare. A head moved up from the
    // second entry is compared as it moves, and the head's own activate or
    // precharge updates the flags. Column commands, the only ones that move
    // the queue, leave the banks alone.
    reg head_checked;
    reg head_open;
    reg head_hit;

    wire [1:0] second_bank = second_address[22:21];
    wire second_open = bank_open[second_bank];
    wire second_hit  = second_open && row_of(open_rows, second_bank) == second_address[20:9];
    wire head_open_now = bank_open[head_bank];
    wire head_hit_now  = head_open_now && row_of(open_rows, head_bank) == head_row;

    // Choice of command
    wire serve_queue = running && !refresh_due && command_done && head_valid && head_checked;

    assign column_issue = serve_queue && head_hit && rcd_done[head_bank] && bus_done
                          && (!head_write || read_to_write_done);

    wire precharge_issue = serve_queue && head_open && !head_hit
                           && ras_done[head_bank] && data_done[head_bank];

    wire activate_issue = serve_queue && !head_open && rc_done[head_bank] && rp_done[head_bank]
                          && rrd_done;

    wire refresh_mode  = running && refresh_due && command_done;
    wire precharge_all = (refresh_mode && bank_open != 4'b0000
                          && &(~bank_open | (ras_done & data_done)))
                         || (!running && !init_refresh && !init_mode && power_up_done);
    wire refresh_issue = (refresh_mode && bank_open == 4'b0000 && &rp_done)
                         || (init_refresh && command_done);
    wire mode_issue    = init_mode && command_done;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            head_checked <= 1'b0;
            head_open    <= 1'b0;
            head_hit     <= 1'b0;
        end else if (precharge_all) begin
            head_checked <= 1'b1;
            head_open    <= 1'b0;
            head_hit     <= 1'b0;
        end else if (load_head_from_port) begin
            head_checked <= 1'b0;
        end else if (pop) begin
            head_checked <= 1'b1;
            head_open    <= second_open;
            head_hit     <= second_hit;
        end else if (!head_checked) begin
            head_checked <= 1'b1;
            head_open    <= head_open_now;
            head_hit     <= head_hit_now;
        end else if (activate_issue) begin
            head_open <= 1'b1;
            head_hit  <= 1'b1;
        end else if (precharge_issue) begin
            head_open <= 1'b0;
            head_hit  <= 1'b0;
        end
    end

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset)
            bank_open <= 4'b0000;
        else if (precharge_all)
            bank_open <= 4'b0000;
        else if (precharge_issue)
            bank_open[head_bank] <= 1'b0;
        else if (activate_issue)
            bank_open[head_bank] <= 1'b1;
    end

    wire [3:0] head_select = 4'b0001 << head_bank;

    generate
        for (g = 0; g < 4; g = g + 1) begin : row_register
            always @(posedge sdram_clock) begin
                if (activate_issue && head_select[g])
                    open_rows[12*g +: 12] <= head_row;
            end
        end
    endgenerate

    reg [3:0]  next_command;
    reg [1:0]  next_bank;
    reg [11:0] next_address;

    always @(*) begin
        next_command = DESELECT;
        next_bank    = head_bank;
        next_address = head_row;
        if (precharge_all) begin
            next_command = PRECHARGE;
            next_address = 12'h400;
        end else if (refresh_issue) begin
            next_command = REFRESH;
        end else if (mode_issue) begin
            next_command = MODE;
            next_bank    = 2'b00;
            next_address = MODE_VALUE;
        end else if (column_issue) begin
            next_command = head_write ? WRITE : READ;
            next_address = {3'b000, head_column};
        end else if (precharge_issue) begin
            next_command = PRECHARGE;
            next_address = 12'h000;
        end else if (activate_issue) begin
            next_command = ACTIVE;
        end
    end

    // Timers

    generate
        for (g = 0; g < 4; g = g + 1) begin : bank_timer
            wire activate  = activate_issue && head_select[g];
            wire column    = column_issue && head_select[g];
            wire precharge = precharge_all || (precharge_issue && head_select[g]);

            sdram_timer #(.WIDTH(TIMER_BITS)) ras (
                .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
                .start (activate), .cycles (CYCLES_RAS), .done (ras_done[g]));

            sdram_timer #(.WIDTH(TIMER_BITS)) rcd (
                .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
                .start (activate), .cycles (CYCLES_RCD), .done (rcd_done[g]));

            sdram_timer #(.WIDTH(TIMER_BITS)) rc (
                .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
                .start (activate), .cycles (CYCLES_RC), .done (rc_done[g]));

            sdram_timer #(.WIDTH(TIMER_BITS)) rp (
                .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
                .start (precharge), .cycles (CYCLES_RP), .done (rp_done[g]));

            sdram_timer #(.WIDTH(TIMER_BITS)) data (
                .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
                .start (column),
                .cycles (head_write ? CYCLES_WRITE_TO_PRECHARGE : CYCLES_BURST),
                .done (data_done[g]));
        end
    endgenerate

    sdram_timer #(.WIDTH(TIMER_BITS)) rrd (
        .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
        .start (activate_issue), .cycles (CYCLES_RRD), .done (rrd_done));

    sdram_timer #(.WIDTH(TIMER_BITS)) bus (
        .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
        .start (column_issue), .cycles (CYCLES_BURST), .done (bus_done));

    sdram_timer #(.WIDTH(TIMER_BITS)) read_to_write (
        .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
        .start (column_issue && !head_write), .cycles (CYCLES_READ_TO_WRITE),
        .done (read_to_write_done));

    // After a precharge all, a refresh or a mode register set
    sdram_timer #(.WIDTH(TIMER_BITS)) command (
        .sdram_clock (sdram_clock), .sdram_reset (sdram_reset),
        .start (precharge_all || refresh_issue || mode_issue),
        .cycles (precharge_all ? CYCLES_RP : refresh_issue ? CYCLES_RFC : CYCLES_MRD),
        .done (command_done));

    // Power-up sequence and refresh interval
    reg [WAIT_BITS-1:0]    power_up_count;
    reg                    second_init_refresh;
    reg [REFRESH_BITS-1:0] refresh_count;
    reg                    refresh_wrap;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            power_up_count      <= {WAIT_BITS{1'b0}};
            power_up_done       <= 1'b0;
            init_refresh        <= 1'b0;
            second_init_refresh <= 1'b0;
            init_mode           <= 1'b0;
            running             <= 1'b0;
            ready               <= 1'b0;
            refresh_count       <= {REFRESH_BITS{1'b0}};
            refresh_wrap        <= 1'b0;
            refresh_due         <= 1'b0;
        end else begin
            if (!power_up_done) begin
                power_up_count <= power_up_count + 1'b1;
                power_up_done  <= power_up_count == LAST_POWER_UP_COUNT;
            end

            if (precharge_all && !running)
                init_refresh <= 1'b1;
            if (init_refresh && refresh_issue) begin
                second_init_refresh <= 1'b1;
                if (second_init_refresh) begin
                    init_refresh <= 1'b0;
                    init_mode    <= 1'b1;
                end
            end
            if (mode_issue) begin
                init_mode <= 1'b0;
                running   <= 1'b1;
                ready     <= 1'b1;
            end

            if (running) begin
                refresh_wrap <= refresh_count == LAST_REFRESH_COUNT - 1'b1;
                if (refresh_wrap)
                    refresh_count <= {REFRESH_BITS{1'b0}};
                else
                    refresh_count <= refresh_count + 1'b1;
            end

            if (refresh_wrap)
                refresh_due <= 1'b1;
            else if (refresh_issue)
                refresh_due <= 1'b0;
        end
    end

    // Command register and burst beats
    reg [3:0]  issued_command;
    reg [1:0]  issued_bank;
    reg [11:0] issued_address;
    reg [2:0]  beats_left;
    reg        read_beat;
    reg [READ_PIPELINE+CAS_LATENCY-2:0] read_return;

    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            issued_command  <= DESELECT;
            beats_left      <= 3'd0;
            write_data_next <= 1'b0;
            read_beat       <= 1'b0;
            read_return     <= {(READ_PIPELINE+CAS_LATENCY-1){1'b0}};
            read_data_valid <= 1'b0;
        end else begin
            issued_command <= next_command;

            if (column_issue) begin
                beats_left      <= 3'd7;
                write_data_next <= head_write;
                read_beat       <= !head_write;
            end else if (beats_left != 3'd0) begin
                beats_left <= beats_left - 1'b1;
            end else begin
                write_data_next <= 1'b0;
                read_beat       <= 1'b0;
            end

            read_return     <= {read_return[READ_PIPELINE+CAS_LATENCY-3:0], read_beat};
            read_data_valid <= read_return[READ_PIPELINE+CAS_LATENCY-2];
        end
    end

    always @(posedge sdram_clock) begin
        issued_bank    <= next_bank;
        issued_address <= next_address;
    end

    // Pin registers, one cycle behind the command so the write data lines up
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            io_command      <= DESELECT;
            io_mask         <= 4'hf;
            io_write_enable <= 1'b0;
        end else begin
            io_command      <= issued_command;
            io_mask         <= {4{!ready}};
            io_write_enable <= write_data_next;
        end
    end

    always @(posedge sdram_clock) begin
        io_bank       <= issued_bank;
        io_address    <= issued_address;
        io_write_data <= write_data;
        read_data     <= io_read_data;
    end

    // Counters
    always @(posedge sdram_clock or posedge sdram_reset) begin
        if (sdram_reset) begin
            write_bursts  <= 32'd0;
            read_bursts   <= 32'd0;
            refreshes     <= 32'd0;
            refresh_pulse <= 1'b0;
        end else begin
            if (column_issue && head_write)
                write_bursts <= write_bursts + 1'b1;
            if (column_issue && !head_write)
                read_bursts <= read_bursts + 1'b1;
            if (refresh_issue)
                refreshes <= refreshes + 1'b1;
            refresh_pulse <= refresh_issue;
        end
    end

`ifndef SYNTHESIS
    initial begin
        if (BURST_LENGTH != 8)
            $fatal(1, "sdram_controller: only BURST_LENGTH 8 is supported");
        if (CAS_LATENCY < 2 || CAS_LATENCY > 3)
            $fatal(1, "sdram_controller: CAS_LATENCY must be 2 or 3");
        if (READ_TO_WRITE >= (1 << TIMER_BITS) || T_RC > (1 << TIMER_BITS) || T_RFC > (1 << TIMER_BITS))
            $fatal(1, "sdram_controller: a timing figure does not fit the %0d-bit timers", TIMER_BITS);
    end
`endif

endmodule
