// Register master on the bridge clock
//
// Serves the bridge registers itself and passes every other access to its
// domain through a register_crossing, chosen by address bits 15:12. A
// domain whose clock has stopped or that is in reset is answered at once
// with status 0x01, also while we wait for it, so a lost clock never blocks
// the bridge. Each access carries a transfer number, and an acknowledge
// with another number is a late one from an abandoned access and is
// ignored. An abandoned access leaves its request toggle ahead of the
// acknowledge until the domain's reset drops it, and no new access goes to
// that domain before the two agree again. A burst read is checked here,
// sent to the sdram domain through a crossing of its own like an access,
// and answered with its header once that domain has taken it.
module register_master (
    input  wire          bridge_clock,
    input  wire          bridge_reset,
    input  wire          power_on_reset,

    input  wire          request_valid,
    input  wire [7:0]    request_opcode,
    input  wire [15:0]   request_address,
    input  wire [31:0]   request_data,
    output reg           response_valid,
    output reg  [7:0]    response_status,
    output reg  [31:0]   response_data,
    output reg  [23:0]   response_words,
    output wire          stream_ready,
    input  wire          stream_cut,

    output reg  [5:1]    host_domain_reset,

    // domains 1 core, 2 lane_l, 3 lane_r, 4 tx, 5 sdram
    input  wire [5:1]    domain_clock,
    input  wire [5:1]    domain_reset,

    // local buses of domains 1 to 5
    output wire [5:1]    local_strobe,
    output wire [5:1]    local_write,
    output wire [5*12:1] local_address,
    output wire [5*32:1] local_write_data,
    input  wire [5:1]    local_done,
    input  wire [5*32:1] local_read_data,
    input  wire [5:1]    local_error,

    // burst read command into the sdram domain
    input  wire          controller_ready,
    output wire          readback_strobe,
    output wire [31:0]   readback_command,
    input  wire          readback_done
);

    localparam [7:0] OPCODE_READ  = 8'h52;
    localparam [7:0] OPCODE_WRITE = 8'h57;
    localparam [7:0] OPCODE_BURST = 8'h42;

    localparam [7:0] STATUS_DONE    = 8'h00;
    localparam [7:0] STATUS_STOPPED = 8'h01;
    localparam [7:0] STATUS_NO_REG  = 8'h02;
    localparam [7:0] STATUS_OPCODE  = 8'h03;

    localparam [31:0] IDENTITY = 32'h41564354;
    localparam [31:0] VERSION  = 32'h00010000;

    // Domain watch
    wire [5:1] clock_running;
    wire [5:1] reset_at_bridge;

    genvar d;
    generate
        for (d = 1; d <= 5; d = d + 1) begin : watch
            /* verilator lint_off PINCONNECTEMPTY */
            clock_activity #(
                .DIVIDE_LOG2    (3),
                .TIMEOUT_CYCLES (64)
            ) monitor (
                .monitored_clock (domain_clock[d]),
                .power_on_reset  (power_on_reset),
                .monitor_clock   (bridge_clock),
                .monitor_reset   (bridge_reset),
                .activity        (),
                .clock_running   (clock_running[d])
            );
            /* verilator lint_on PINCONNECTEMPTY */

            sync_bit #(.RESET_VALUE(1'b1)) reset_sync (
                .clock    (bridge_clock),
                .reset    (bridge_reset),
                .data_in  (domain_reset[d]),
                .data_out (reset_at_bridge[d])
            );
        end
    endgenerate

    wire [5:1] domain_ready = clock_running & ~reset_at_bridge;
    wire       controller_ready_at_bridge;

    sync_bit controller_ready_sync (
        .clock    (bridge_clock),
        .reset    (bridge_reset),
        .data_in  (controller_ready),
        .data_out (controller_ready_at_bridge)
    );

    // Target 6 is the burst read, which runs on the sdram domain's clock.
    wire [6:1] target_clock = {domain_clock[5], domain_clock};
    wire [6:1] target_reset = {domain_reset[5], domain_reset};
    wire [6:1] ready        = {domain_ready[5] & controller_ready_at_bridge, domain_ready};

    assign stream_ready = domain_ready[5];

    // Crossings
    reg  [6:1] request_toggle;
    reg  [3:0] request_number;
    reg        held_write;
    reg [11:0] held_address;
    reg [31:0] held_data;

    wire [6:1]    acknowledge_toggle;
    wire [6*4:1]  acknowledge_number;
    wire [6*32:1] acknowledge_read_data;
    wire [6:1]    acknowledge_error;
    wire [6:1]    crossing_strobe;
    // The burst read's crossing carries its command in the write data alone.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:1]    crossing_write;
    wire [6*12:1] crossing_address;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6*32:1] crossing_write_data;
    wire [6:1]    crossing_done  = {readback_done, local_done};
    wire [6*32:1] crossing_read  = {32'd0, local_read_data};
    wire [6:1]    crossing_error = {1'b0, local_error};

    assign local_strobe     = crossing_strobe[5:1];
    assign local_write      = crossing_write[5:1];
    assign local_address    = crossing_address[5*12:1];
    assign local_write_data = crossing_write_data[5*32:1];
    assign readback_strobe  = crossing_strobe[6];
    assign readback_command = crossing_write_data[6*32:5*32+1];

    generate
        for (d = 1; d <= 6; d = d + 1) begin : crossing
            register_crossing link (
                .bridge_clock          (bridge_clock),
                .request_toggle        (request_toggle[d]),
                .request_number        (request_number),
                .request_write         (held_write),
                .request_address       (held_address),
                .request_write_data    (held_data),
                .acknowledge_toggle    (acknowledge_toggle[d]),
                .acknowledge_number    (acknowledge_number[4*d -: 4]),
                .acknowledge_read_data (acknowledge_read_data[32*d -: 32]),
                .acknowledge_error     (acknowledge_error[d]),
                .local_clock           (target_clock[d]),
                .local_reset           (target_reset[d]),
                .local_strobe          (crossing_strobe[d]),
                .local_write           (crossing_write[d]),
                .local_address         (crossing_address[12*d -: 12]),
                .local_write_data      (crossing_write_data[32*d -: 32]),
                .local_done            (crossing_done[d]),
                .local_read_data       (crossing_read[32*d -: 32]),
                .local_error           (crossing_error[d])
            );
        end
    endgenerate

    // Access sequencing
    localparam IDLE  = 2'd0;
    localparam ISSUE = 2'd1;
    localparam WAIT  = 2'd2;

    reg  [1:0]  state;
    reg  [2:0]  target;
    reg  [31:0] scratch;
    reg  [31:0] error_count;
    reg  [31:0] readback_cuts;
    reg         held_burst;
    reg  [15:0] held_blocks;
    reg  [31:0] held_start;

    wire [3:0]  request_domain = request_address[15:12];
    wire        opcode_burst   = request_opcode == OPCODE_BURST;
    wire        opcode_known   = request_opcode == OPCODE_READ || request_opcode == OPCODE_WRITE || opcode_burst;
    wire        opcode_write   = request_opcode == OPCODE_WRITE;

    // A burst read covers whole blocks of 256 words inside the 2^23 words.
    wire [15:0] burst_end  = {1'b0, request_data[22:8]} + request_address;
    wire        burst_good = request_address != 16'd0 && request_address <= 16'h8000
                             && request_data[31:23] == 9'd0 && request_data[7:0] == 8'd0
                             && burst_end <= 16'h8000;
    wire [14:0] blocks_less_one = request_address[14:0] - 15'd1;

    wire        target_ready    = ready[target];
    wire        target_settled  = acknowledge_toggle[target] == request_toggle[target];
    wire [3:0]  target_number   = acknowledge_number[4*target -: 4];
    wire [31:0] target_data     = acknowledge_read_data[32*target -: 32];
    wire        target_error    = acknowledge_error[target];

    // bridge registers
    reg        bridge_hit;
    reg [31:0] bridge_read;

    always @(*) begin
        bridge_hit  = 1'b1;
        bridge_read = 32'd0;
        case (request_address[11:0])
            12'h000: bridge_read = IDENTITY;
            12'h001: bridge_read = VERSION;
            12'h002: bridge_read = scratch;
            12'h003: bridge_read = {26'd0, domain_ready, 1'b0};
            12'h004: bridge_read = {26'd0, host_domain_reset, 1'b0};
            12'h005: bridge_read = error_count;
            12'h006: bridge_read = readback_cuts;
            default: bridge_hit  = 1'b0;
        endcase
    end

    task respond;
        input [7:0]  status;
        input [31:0] data;
        begin
            response_valid  <= 1'b1;
            response_status <= status;
            response_data   <= (status == STATUS_DONE) ? data : 32'd0;
            response_words  <= (status == STATUS_DONE && held_burst && state == WAIT) ? {held_blocks, 8'd0}
                                                                                      : 24'd0;
            if (status != STATUS_DONE)
                error_count <= error_count + 32'd1;
            state <= IDLE;
        end
    endtask

    always @(posedge bridge_clock or posedge bridge_reset) begin
        if (bridge_reset) begin
            state             <= IDLE;
            target            <= 3'd1;
            request_toggle    <= 6'd0;
            request_number    <= 4'd0;
            scratch           <= 32'd0;
            host_domain_reset <= 5'd0;
            error_count       <= 32'd0;
            response_valid    <= 1'b0;
            response_status   <= STATUS_DONE;
            response_data     <= 32'd0;
            response_words    <= 24'd0;
            readback_cuts     <= 32'd0;
        end else begin
            response_valid <= 1'b0;
            if (stream_cut)
                readback_cuts <= readback_cuts + 32'd1;
            case (state)
                IDLE: begin
                    if (request_valid) begin
                        if (!opcode_known) begin
                            respond(STATUS_OPCODE, 32'd0);
                        end else if (opcode_burst) begin
                            target <= 3'd6;
                            if (!ready[6])
                                respond(STATUS_STOPPED, 32'd0);
                            else if (!burst_good)
                                respond(STATUS_NO_REG, 32'd0);
                            else
                                state <= ISSUE;
                        end else if (request_domain == 4'd0) begin
                            if (!bridge_hit) begin
                                respond(STATUS_NO_REG, 32'd0);
                            end else if (opcode_write) begin
                                if (request_address[11:0] == 12'h002)
                                    scratch <= request_data;
                                if (request_address[11:0] == 12'h004)
                                    host_domain_reset <= request_data[5:1];
                                respond(STATUS_DONE, 32'd0);
                            end else begin
                                respond(STATUS_DONE, bridge_read);
                            end
                        end else if (request_domain >= 4'd1 && request_domain <= 4'd5) begin
                            target <= request_domain[2:0];
                            if (!domain_ready[request_domain[2:0]])
                                respond(STATUS_STOPPED, 32'd0);
                            else
                                state <= ISSUE;
                        end else begin
                            respond(STATUS_NO_REG, 32'd0);
                        end
                    end
                end

                // An earlier, abandoned access must settle before a new toggle.
                ISSUE: begin
                    if (!target_ready) begin
                        respond(STATUS_STOPPED, 32'd0);
                    end else if (target_settled) begin
                        request_toggle[target] <= ~request_toggle[target];
                        request_number         <= request_number + 4'd1;
                        state                  <= WAIT;
                    end
                end

                WAIT: begin
                    if (!target_ready)
                        respond(STATUS_STOPPED, 32'd0);
                    else if (target_settled && target_number == request_number)
                        respond(target_error ? STATUS_NO_REG : STATUS_DONE,
                                held_burst ? held_start : held_write ? 32'd0 : target_data);
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Access fields stay steady from the toggle to the acknowledge.
    always @(posedge bridge_clock) begin
        if (state == IDLE && request_valid) begin
            held_write   <= opcode_write | opcode_burst;
            held_address <= request_address[11:0];
            held_data    <= opcode_burst ? {1'b0, blocks_less_one, 1'b0, request_data[22:8]}
                                         : request_data;
            held_burst   <= opcode_burst;
            held_blocks  <= request_address;
            held_start   <= request_data;
        end
    end

endmodule
